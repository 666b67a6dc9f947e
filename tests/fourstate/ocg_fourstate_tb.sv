// Four-state reset testbench

`timescale 1ns/1ps

module ocg_fourstate_tb;

  localparam int PERIOD_PS = 943;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 5000;

  // Register addresses
  localparam logic [3:0] OFFSET_ENABLE = 4'd0;
  localparam logic [3:0] CORE_MIN = 4'd3;
  localparam logic [3:0] Z_RANGE = 4'd5;
  localparam logic [3:0] SLOT_BASE = 4'd6;
  localparam logic [3:0] STATUS = 4'd7;

  `include "ocg_harness.svh"

  int unsigned cycle = 0;
  int unsigned checked_from = 0;
  logic checking = 1'b0;
  int unsigned x_count = 0;
  int unsigned records = 0;
  int unsigned end_records = 0;
  int unsigned readbacks = 0;
  int unsigned tiles_sent = 0;
  int unsigned reads_sent = 0;
  int unsigned quiet = 0;

  function automatic logic [31:0] make_key(input int batch, input int z, input int y, input int x);
    return {batch[1:0], z[7:0], y[10:0], x[10:0]};
  endfunction

  // Check the outputs once a cycle
  always @(negedge core_clk) begin
    logic [31:0] draw;

    if (checking) begin
      if ($isunknown(west_ready) || $isunknown(east_valid)) begin
        x_count = x_count + 1;
        $display("[fourstate] cycle %0d: west_ready %b east_valid %b", cycle, west_ready, east_valid);
      end else if (east_valid && ($isunknown(east_type) || $isunknown(east_data))) begin
        x_count = x_count + 1;
        $display("[fourstate] cycle %0d: east word type %b data %h", cycle, east_type, east_data);
      end
      if (east_valid === 1'b1 && east_ready) begin
        quiet = 0;
        if (east_type)
          readbacks = readbacks + 1;
        else if (east_data[79])
          end_records = end_records + 1;
        else
          records = records + 1;
      end
    end

    // Draw east_ready for the coming edge, high two times in three
    roll(draw);
    east_ready = draw[1:0] != 2'd0;
    quiet = quiet + 1;
    if (quiet > WATCHDOG_CYCLES)
      finish_run("watchdog, no east word for a long time");
  end

  always begin
    #((PERIOD_PS - PERIOD_PS / 2) * 1ps);
    core_clk = 1'b1;
    cycle = cycle + 1;
    #((PERIOD_PS / 2) * 1ps);
    core_clk = 1'b0;
  end

  // Offer one beat and hold it until taken
  task automatic send(input logic kind, input logic last, input logic [1:0] keep, input logic [63:0] data);
    west_valid = 1'b1;
    west_type = kind;
    west_last = last;
    west_keep = keep;
    west_data = data;
    while (west_ready !== 1'b1)
      @(negedge core_clk);
    @(negedge core_clk);
    drive_idle();
  endtask

  task automatic write_register(input logic [3:0] address, input logic [31:0] value);
    send(1'b1, 1'b0, 2'b00, {28'd0, address, value});
  endtask

  task automatic read_register(input logic [3:0] address);
    send(1'b1, 1'b0, 2'b00, {1'b1, 27'd0, address, 32'd0});
    reads_sent = reads_sent + 1;
  endtask

  // Send a rows by columns patch of keys as one tile, two keys a beat
  task automatic send_patch(input int batch, input int z, input int y0, input int x0, input int rows, input int columns);
    int count;
    int index;
    logic [31:0] key0;
    logic [31:0] key1;
    count = rows * columns;
    if (count == 0)
      send(1'b0, 1'b1, 2'b00, 64'd0);
    for (index = 0; index < count; index += 2) begin
      key0 = make_key(batch, z, y0 + index / columns, x0 + index % columns);
      key1 = make_key(batch, z, y0 + (index + 1) / columns, x0 + (index + 1) % columns);
      if (index + 1 < count)
        send(1'b0, index + 2 >= count, 2'b11, {key1, key0});
      else
        send(1'b0, 1'b1, 2'b01, {32'd0, key0});
    end
    tiles_sent = tiles_sent + 1;
  endtask

  task automatic apply_reset();
    @(negedge core_clk);
    rst_n = 1'b0;
    checked_from = cycle + 3;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_for_ends();
    while (end_records < tiles_sent || readbacks < reads_sent)
      @(negedge core_clk);
  endtask

  task automatic finish_run(input string reason);
    $display("[fourstate] cycle %0d: %0d records, %0d end records, %0d read-back packets", cycle, records,
             end_records, readbacks);
    if (reason != "") begin
      $display("FOURSTATE FAIL: %s", reason);
      $finish;
    end
    if (x_count != 0) begin
      $display("FOURSTATE FAIL: an unknown control output in %0d cycles", x_count);
      $finish;
    end
    $display("FOURSTATE PASS");
    $finish;
  endtask

  // Start the checks at the third edge after rst_n falls
  always @(negedge core_clk) begin
    if (!checking && rst_n === 1'b0 && cycle >= checked_from && checked_from != 0) begin
      checking = 1'b1;
      $display("[fourstate] cycle %0d: reset has acted, checking outputs from here", cycle);
    end
  end

  initial begin
    random_state = 32'h2545_F491;
    core_clk = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    rst_n = 1'b1;
    east_ready = 1'b0;
    drive_idle();

    // Run a few cycles from the unknown state, then reset
    repeat (3) @(negedge core_clk);
    $display("[fourstate] cycle %0d: west_ready %b east_valid %b before reset", cycle, west_ready, east_valid);
    apply_reset();

    // Mixed traffic
    $display("[fourstate] cycle %0d: reset released, sending traffic", cycle);
    send_patch(0, 10, 10, 10, 2, 3);
    read_register(STATUS);
    write_register(SLOT_BASE, 32'h0_0100);
    send_patch(0, 12, 20, 20, 4, 5);
    write_register(CORE_MIN, make_key(0, 12, 21, 21));
    send_patch(1, 12, 20, 20, 3, 3);
    read_register(CORE_MIN);
    write_register(OFFSET_ENABLE, 32'h0000_3E00);
    send_patch(0, 30, 5, 5, 0, 0);
    write_register(Z_RANGE, 32'h0000_1E0A);
    send_patch(0, 20, 40, 40, 5, 7);
    send_patch(0, 15, 40, 40, 16, 17);
    wait_for_ends();
    $display("[fourstate] cycle %0d: first sequence done", cycle);

    // Reset in mid traffic, then a second sequence
    send_patch(0, 20, 40, 40, 8, 8);
    apply_reset();
    tiles_sent = 0;
    reads_sent = 0;
    end_records = 0;
    readbacks = 0;
    repeat (4) @(negedge core_clk);
    send_patch(0, 25, 60, 60, 3, 7);
    read_register(SLOT_BASE);
    send_patch(2, 25, 60, 60, 1, 1);
    wait_for_ends();
    repeat (16) @(negedge core_clk);
    finish_run("");
  end

endmodule
