// Configuration hold testbench

`timescale 1ns/1ps

module ocg_config_hold_tb;

  localparam int PERIOD_PS = 943;
  localparam int RESET_CYCLES = 4;
  localparam int STIM_DEPTH = 1024;
  localparam int EXPECTED_DEPTH = 4096;
  localparam int ROUND_DEPTH = 16;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int TAIL_CYCLES = 64;

  // Stimulus operations
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_IDLE = 4'd2;
  localparam logic [3:0] OP_WAIT_EAST = 4'd3;
  localparam logic [3:0] OP_ROUND = 4'd4;

  `include "ocg_harness.svh"

  logic [95:0] stim [STIM_DEPTH];
  logic [80:0] expected [EXPECTED_DEPTH];
  string stim_file;
  string expected_file;
  int expected_count;

  int unsigned cycle = 0;
  int unsigned quiet = 0;
  int op_index = 0;
  int unsigned idle_left = 0;
  logic offering = 1'b0;
  logic stim_done = 1'b0;
  int checked = 0;
  int round = 0;
  int round_count = 0;
  int unsigned held_stalls [ROUND_DEPTH];

  task automatic fail(input string message);
    $display("CONFIG HOLD FAIL: %s at cycle %0d (%0d east words checked)", message, cycle, checked);
    $finish;
  endtask

  function automatic string describe(input logic word_type, input logic [79:0] data);
    if (word_type)
      return $sformatf("read-back addr %0d value 0x%08h", data[35:32], data[31:0]);
    if (data[79])
      return $sformatf("end record slot %0d", data[51:32]);
    return $sformatf("record b%0d z%0d y%0d x%0d slot %0d mask 0x%07h", data[31:30], data[29:22],
                     data[21:11], data[10:0], data[51:32], data[78:52]);
  endfunction

  // Count last beats held back while a newer setting waits outside the tile copy
  // The probe reads the loader's and configuration's own nets, because the ports do not show
  // which beat the loader holds. The offset enables of a tile are held in its slot's shadow. A
  // run that never makes this stall proves nothing, so it fails.
  logic last_held;
  logic setting_changed;

  assign last_held = dut.u_loader.in_tile && dut.u_loader.beat_valid && dut.u_loader.beat_last &&
                     !dut.u_loader.take;
  assign setting_changed = dut.u_config.enable_next != dut.u_config.offset_enable[dut.u_loader.load_slot] ||
                           dut.u_config.field_min_next != dut.u_config.tile_min ||
                           dut.u_config.field_max_next != dut.u_config.tile_max;

  always @(negedge core_clk) begin
    if (rst_n && round > 0 && last_held === 1'b1 && setting_changed === 1'b1)
      held_stalls[round] = held_stalls[round] + 1;
  end

  // Compare each east word with the model
  task automatic east_step();
    logic [80:0] want;
    if (east_valid === 1'b1) begin
      if (checked >= expected_count)
        fail($sformatf("unexpected east word %s", describe(east_type, east_data)));
      want = expected[checked];
      if (east_type !== want[80] || east_data !== want[79:0])
        fail($sformatf("east word %0d is %s, expected %s", checked, describe(east_type, east_data),
                       describe(want[80], want[79:0])));
      checked = checked + 1;
      quiet = 0;
    end
  endtask

  // Run operations until one takes this cycle
  task automatic west_step();
    logic [95:0] word;
    logic busy;

    // Hold an offered beat until it is taken
    busy = 1'b0;
    if (offering) begin
      busy = west_ready !== 1'b1;
      if (!busy) begin
        offering = 1'b0;
        op_index = op_index + 1;
        quiet = 0;
      end
    end

    // Count down an idle run
    if (!busy) begin
      drive_idle();
      if (idle_left != 0) begin
        idle_left = idle_left - 1;
        if (idle_left == 0)
          op_index = op_index + 1;
        busy = 1'b1;
      end
    end

    while (!busy && !stim_done) begin
      if (op_index >= STIM_DEPTH)
        fail("stimulus has no end");
      word = stim[op_index];
      case (word[95:92])
        OP_BEAT: begin
          west_valid = 1'b1;
          west_type = word[67];
          west_last = word[66];
          west_keep = word[65:64];
          west_data = word[63:0];
          offering = 1'b1;
          busy = 1'b1;
        end
        OP_IDLE: begin
          idle_left = word[91:68];
          busy = idle_left != 0;
          if (!busy)
            op_index = op_index + 1;
        end
        OP_WAIT_EAST: begin
          busy = checked < int'(word[91:68]);
          if (!busy)
            op_index = op_index + 1;
        end
        OP_ROUND: begin
          report_round();
          round = int'(word[91:68]);
          if (round >= ROUND_DEPTH)
            fail($sformatf("round %0d is beyond the bench's %0d", round, ROUND_DEPTH - 1));
          round_count = round;
          $display("[config_hold] cycle %0d: round %0d", cycle, round);
          op_index = op_index + 1;
        end
        OP_END: begin
          report_round();
          round = 0;
          stim_done = 1'b1;
        end
        default: fail($sformatf("unknown stimulus operation %0d at line %0d", word[95:92], op_index));
      endcase
    end
  endtask

  task automatic report_round();
    if (round > 0)
      $display("[config_hold] cycle %0d: round %0d held its last beat for %0d cycles over a new setting",
               cycle, round, held_stalls[round]);
  endtask

  // Judge the run once the stimulus and the east words are through
  task automatic finish_run();
    int missed;
    missed = 0;
    for (int index = 1; index <= round_count; index++)
      if (held_stalls[index] == 0)
        missed = missed + 1;
    if (round_count == 0)
      fail("the stimulus has no rounds");
    if (missed != 0)
      fail($sformatf("%0d of %0d rounds never held a last beat over a new setting", missed, round_count));
    $display("CONFIG HOLD PASS: %0d east words match the model, %0d rounds held a last beat over a new setting",
             checked, round_count);
    $finish;
  endtask

  always begin
    #((PERIOD_PS - PERIOD_PS / 2) * 1ps);
    core_clk = 1'b1;
    cycle = cycle + 1;
    #((PERIOD_PS / 2) * 1ps);
    core_clk = 1'b0;
  end

  initial begin
    int unsigned tail;

    core_clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    east_ready = 1'b1;
    drive_idle();
    for (int index = 0; index < ROUND_DEPTH; index++)
      held_stalls[index] = 0;

    // Read the case files
    if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("exp=%s", expected_file))
      fail("give +stim=FILE and +exp=FILE");
    for (int index = 0; index < STIM_DEPTH; index++)
      stim[index] = {OP_END, 92'd0};
    for (int index = 0; index < EXPECTED_DEPTH; index++)
      expected[index] = 'x;
    $readmemh(stim_file, stim);
    $readmemh(expected_file, expected);
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && !$isunknown(expected[expected_count]))
      expected_count = expected_count + 1;
    if (stim[0][95:92] == OP_END || expected_count == 0)
      fail($sformatf("cannot read %s or %s", stim_file, expected_file));
    $display("[config_hold] %0d east words expected from %s", expected_count, expected_file);

    // Reset
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
    while (west_ready !== 1'b1) begin
      @(negedge core_clk);
      if (cycle > 100)
        fail("west_ready still low after reset");
    end

    // One step a cycle, at the falling edge
    tail = 0;
    forever begin
      @(negedge core_clk);
      east_step();
      west_step();
      quiet = quiet + 1;
      if (quiet > WATCHDOG_CYCLES)
        fail($sformatf("watchdog, no transfer for %0d cycles (stimulus line %0d)", WATCHDOG_CYCLES, op_index));
      if (stim_done && checked >= expected_count) begin
        tail = tail + 1;
        if (tail > TAIL_CYCLES)
          finish_run();
      end
    end
  end

endmodule
