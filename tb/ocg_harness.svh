// Shared testbench ports and drivers

  // Block ports and instance
  logic core_clk;
  logic scan_clk;
  logic rst_n;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic west_valid;
  wire west_ready;
  logic west_type;
  logic west_last;
  logic [1:0] west_keep;
  logic [63:0] west_data;
  wire east_valid;
  logic east_ready;
  wire east_type;
  wire [79:0] east_data;

  ocg dut (
    .west_valid(west_valid),
    .west_ready(west_ready),
    .west_type(west_type),
    .west_last(west_last),
    .west_keep(west_keep),
    .west_data(west_data),
    .east_valid(east_valid),
    .east_ready(east_ready),
    .east_type(east_type),
    .east_data(east_data),
    .core_clk(core_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Leave the west port idle
  task automatic drive_idle();
    west_valid = 1'b0;
    west_type = 1'b0;
    west_last = 1'b0;
    west_keep = 2'b00;
    west_data = 64'd0;
  endtask

  // Draw the next random number
  logic [31:0] random_state;

  task automatic roll(output logic [31:0] value);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    value = random_state;
  endtask
