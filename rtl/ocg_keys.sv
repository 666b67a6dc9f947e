// Key field checks

package ocg_keys;

    // Check a field plus offset against its bounds
    // Compare the field itself against the bounds, so no adder sits in front of a comparator. The
    // bounds one step outside the field come from registers.
    function automatic logic shifted_in(input logic [10:0] value, input int offset,
                                        input logic [10:0] low, input logic [10:0] high,
                                        input logic [11:0] below, input logic [11:0] above);
        logic [11:0] value_wide;
        logic [11:0] low_wide;
        logic [11:0] high_wide;
        value_wide = {1'b0, value};
        low_wide = {1'b0, low};
        high_wide = {1'b0, high};
        if (offset < 0) begin
            return (value_wide > low_wide) && ((value_wide <= high_wide) || (value_wide == above));
        end else if (offset > 0) begin
            return ((value_wide >= low_wide) || (value_wide == below)) && (value_wide < high_wide);
        end else begin
            return (value_wide >= low_wide) && (value_wide <= high_wide);
        end
    endfunction

    // Check that addend + step equals total
    // Each bit only needs the carry that its own sum implies, so the check has no carry chain.
    function automatic logic sum_matches(input logic [11:0] addend, input logic [11:0] step,
                                         input logic [11:0] total);
        logic [11:0] carry;
        logic        match;
        carry = addend ^ step ^ total;
        match = !carry[0];
        for (int position = 0; position < 11; position++) begin
            match = match && (carry[position+1] == ((addend[position] && step[position]) ||
                                                    (addend[position] && carry[position]) ||
                                                    (step[position] && carry[position])));
        end
        return match;
    endfunction

    // Flag a row neighbour one or two x steps above a key
    function automatic logic [1:0] gaps_between(input logic [31:0] key, input logic [31:0] near);
        logic same_row;
        same_row = (near[31:11] == key[31:11]);
        return {same_row && sum_matches({1'b0, key[10:0]}, 12'd2, {1'b0, near[10:0]}),
                same_row && sum_matches({1'b0, key[10:0]}, 12'd1, {1'b0, near[10:0]})};
    endfunction

endpackage
