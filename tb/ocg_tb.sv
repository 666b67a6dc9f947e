// Output coordinate generator testbench

`timescale 1ns/1ps

module ocg_tb;

  localparam int STIM_DEPTH = 8192;
  localparam int EXPECTED_DEPTH = 32768;
  localparam int TILE_DEPTH = 4096;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int PROGRESS_STEP = 4096;
  localparam int LATENCY_LIMIT = 14;
  localparam int SCAN_PERIOD_PS = 10000;

  // Stimulus operations
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_IDLE = 4'd2;
  localparam logic [3:0] OP_WAIT_EAST = 4'd3;
  localparam logic [3:0] OP_EAST_MODE = 4'd4;
  localparam logic [3:0] OP_WEST_GAP = 4'd5;
  localparam logic [3:0] OP_RESET = 4'd6;
  localparam logic [3:0] OP_INFO = 4'd7;
  localparam logic [3:0] OP_RANDOM_DRIVE = 4'd8;
  localparam logic [3:0] OP_EAST_HOLD = 4'd9;
  localparam logic [3:0] OP_WEST_DEADLINE = 4'd10;

  // East ready modes
  localparam logic [3:0] READY_HIGH = 4'd0;
  localparam logic [3:0] READY_RANDOM = 4'd2;
  localparam logic [3:0] READY_RUNS = 4'd3;

  // West sequencer states
  typedef enum logic [2:0] {
    FETCH,
    OFFER,
    IDLE,
    RESET_LOW,
    RESET_HIGH,
    RANDOM_DRIVE,
    FINISH
  } west_state_t;

  `include "ocg_harness.svh"

  // Case files
  logic [95:0] stim [STIM_DEPTH];
  logic [95:0] expected [EXPECTED_DEPTH];
  string test_name;
  string case_name;
  int seed;
  real period_ns;
  int period_ps;
  logic scan_run;
  int unsigned reset_delay;

  // Clock and time
  int unsigned cycle;
  int unsigned quiet_cycles;

  // West sequencer
  west_state_t west_state;
  int op_index;
  logic [95:0] op_word;
  logic [3:0] op_code;
  logic [23:0] op_arg;
  int unsigned wait_left;
  logic offer_taken;
  logic [7:0] west_gap_chance;
  logic deadline_set;
  int unsigned deadline_cycle;
  int unsigned deadline_length;

  // Reset window
  int unsigned reset_fall_cycle;
  int unsigned reset_rise_cycle;
  logic reset_window;
  logic ready_watch;
  int unsigned ready_deadline;
  int reset_count;

  // East checker
  logic checking;
  int expected_index;
  int expected_limit;
  int section_start;
  int checked_words;
  logic east_waiting;
  logic east_waiting_type;
  logic [79:0] east_waiting_data;
  logic [3:0] ready_mode;
  logic [7:0] ready_chance;
  logic [11:0] ready_run_length;
  logic ready_level;
  int unsigned ready_run_left;
  int unsigned ready_hold_left;

  // Tiles and figures
  int unsigned tile_count;
  int unsigned tile_last_edge [TILE_DEPTH];
  logic first_key_seen;
  int unsigned first_key_edge;
  int unsigned last_record_edge;
  int unsigned merged_records;
  int latency_index;
  int latency_worst;
  int latency_tiles;
  logic measure_latency;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at cycle %0d (%0d east words checked)", case_name, message, cycle, checked_words);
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

  // East ready for the coming edge
  task automatic choose_east_ready();
    logic [31:0] draw;
    roll(draw);
    if (ready_hold_left != 0) begin
      ready_hold_left = ready_hold_left - 1;
      east_ready = 1'b0;
    end else if (ready_mode == READY_RANDOM) begin
      east_ready = draw[7:0] < ready_chance;
    end else if (ready_mode == READY_RUNS) begin
      if (ready_run_left == 0) begin
        ready_level = draw[7:0] < ready_chance;
        ready_run_left = 1 + (draw[31:12] % (ready_run_length + 12'd1));
      end
      ready_run_left = ready_run_left - 1;
      east_ready = ready_level;
    end else begin
      east_ready = 1'b1;
    end
  endtask

  // East port check, one call a cycle
  task automatic east_step();
    logic [95:0] want;
    int unsigned latency;
    logic taken;

    // Reset window
    if (reset_window && cycle >= reset_fall_cycle + reset_delay &&
        !(west_state == RESET_HIGH && cycle >= reset_rise_cycle + reset_delay)) begin
      checking = 1'b0;
      east_waiting = 1'b0;
      if (west_ready !== 1'b0 || east_valid !== 1'b0)
        fail($sformatf("west_ready %b east_valid %b inside reset", west_ready, east_valid));
    end
    if (ready_watch) begin
      if (west_ready === 1'b1)
        ready_watch = 1'b0;
      else if (cycle > ready_deadline)
        fail("west_ready still low three cycles after reset");
    end

    choose_east_ready();
    if (!checking)
      return;

    // Held word
    if (east_waiting) begin
      if (east_valid !== 1'b1)
        fail("east_valid fell before the transfer");
      if (east_type !== east_waiting_type || east_data !== east_waiting_data)
        fail($sformatf("east word changed before the transfer: %s, then %s",
                       describe(east_waiting_type, east_waiting_data), describe(east_type, east_data)));
    end
    if (east_valid !== 1'b1) begin
      east_waiting = 1'b0;
      return;
    end

    // Compare with the model
    if (expected_index >= expected_limit)
      fail($sformatf("unexpected east word %s", describe(east_type, east_data)));
    want = expected[expected_index];
    if (east_type !== want[80] || east_data !== want[79:0])
      fail($sformatf("east word %0d is %s, expected %s", expected_index,
                     describe(east_type, east_data), describe(want[80], want[79:0])));

    // First record of a qualifying tile
    if (measure_latency && want[82] && latency_index != expected_index) begin
      latency_index = expected_index;
      latency = cycle - tile_last_edge[want[95:84]];
      latency_tiles = latency_tiles + 1;
      if (int'(latency) > latency_worst)
        latency_worst = int'(latency);
      $display("[ocg_tb] tile %0d latency %0d cycles", want[95:84], latency);
      if (latency > LATENCY_LIMIT)
        fail($sformatf("tile %0d latency %0d cycles, over the limit of %0d", want[95:84], latency, LATENCY_LIMIT));
    end

    taken = east_ready;
    east_waiting = !taken;
    east_waiting_type = east_type;
    east_waiting_data = east_data;
    if (taken) begin
      if (!east_type)
        last_record_edge = cycle + 1;
      expected_index = expected_index + 1;
      checked_words = checked_words + 1;
      quiet_cycles = 0;
      if (checked_words % PROGRESS_STEP == 0)
        $display("[ocg_tb] cycle %0d: %0d east words checked", cycle, checked_words);
    end
  endtask

  // Offer the current beat
  task automatic offer();
    west_valid = 1'b1;
    west_type = op_word[67];
    west_last = op_word[66];
    west_keep = op_word[65:64];
    west_data = op_word[63:0];
    offer_taken = west_ready === 1'b1;
    if (!offer_taken)
      return;

    // Note tile edges for the figures
    quiet_cycles = 0;
    if (!west_type && !first_key_seen) begin
      first_key_seen = 1'b1;
      first_key_edge = cycle + 1;
    end
    if (!west_type && west_last) begin
      tile_last_edge[tile_count % TILE_DEPTH] = cycle + 1;
      tile_count = tile_count + 1;
    end
  endtask

  // One cycle of an idle run
  task automatic idle_cycle();
    drive_idle();
    quiet_cycles = 0;
    wait_left = wait_left - 1;
    if (wait_left == 0) begin
      op_index = op_index + 1;
      west_state = FETCH;
    end
  endtask

  // One cycle of random west inputs, before the first reset only
  task automatic random_cycle();
    logic [31:0] draw;
    logic [31:0] draw_high;
    roll(draw);
    roll(draw_high);
    west_valid = draw[0];
    west_type = draw[1];
    west_last = draw[2];
    west_keep = draw[4:3];
    west_data = {draw_high, draw};
    wait_left = wait_left - 1;
    if (wait_left == 0) begin
      op_index = op_index + 1;
      west_state = FETCH;
    end
  endtask

  // West sequencer, one call a cycle
  task automatic west_step();
    logic [31:0] draw;
    logic busy;

    if (deadline_set && cycle > deadline_cycle)
      fail($sformatf("west beats still waiting %0d cycles after the deadline was set (stimulus line %0d)",
                     deadline_length, op_index));

    if (west_state == OFFER && offer_taken) begin
      op_index = op_index + 1;
      west_state = FETCH;
    end
    if (west_state == OFFER) begin
      offer();
      return;
    end

    // Timed states
    case (west_state)
      IDLE: begin
        idle_cycle();
        return;
      end
      RANDOM_DRIVE: begin
        random_cycle();
        return;
      end
      RESET_LOW: begin
        drive_idle();
        quiet_cycles = 0;
        if (cycle >= reset_fall_cycle + wait_left) begin
          rst_n = 1'b1;
          reset_rise_cycle = cycle;
          west_state = RESET_HIGH;
        end
        return;
      end
      RESET_HIGH: begin
        drive_idle();
        quiet_cycles = 0;
        if (cycle < reset_rise_cycle + reset_delay)
          return;

        // Open the next section of expected words
        reset_window = 1'b0;
        ready_watch = 1'b1;
        ready_deadline = cycle + 3;
        checking = 1'b1;
        east_waiting = 1'b0;
        expected_index = int'(op_word[31:0]);
        section_start = expected_index;
        expected_limit = int'(op_word[63:32]);
        tile_count = 0;
        reset_count = reset_count + 1;
        $display("[ocg_tb] cycle %0d: reset %0d done, %0d east words in this section", cycle, reset_count,
                 expected_limit - expected_index);
        op_index = op_index + 1;
        west_state = FETCH;
      end
      FINISH: begin
        drive_idle();
        wait_left = wait_left - 1;
        if (wait_left == 0)
          finish_run();
        return;
      end
      default: ;
    endcase

    // Run operations until one takes this cycle
    busy = 1'b0;
    while (!busy) begin
      if (op_index >= STIM_DEPTH)
        fail("stimulus has no end");
      op_word = stim[op_index];
      op_code = op_word[95:92];
      op_arg = op_word[91:68];
      case (op_code)
        OP_BEAT: begin
          roll(draw);
          if (draw[7:0] < west_gap_chance) begin
            drive_idle();
          end else begin
            west_state = OFFER;
            offer();
          end
          busy = 1'b1;
        end
        OP_IDLE: begin
          if (op_arg == 0) begin
            op_index = op_index + 1;
          end else begin
            wait_left = op_arg;
            west_state = IDLE;
            idle_cycle();
            busy = 1'b1;
          end
        end
        OP_WAIT_EAST: begin
          if (expected_index >= int'(op_arg)) begin
            op_index = op_index + 1;
          end else begin
            drive_idle();
            busy = 1'b1;
          end
        end
        OP_EAST_MODE: begin
          ready_mode = op_arg[3:0];
          ready_chance = op_arg[11:4];
          ready_run_length = op_arg[23:12];
          ready_run_left = 0;
          op_index = op_index + 1;
        end
        OP_EAST_HOLD: begin
          ready_hold_left = op_arg;
          op_index = op_index + 1;
        end
        OP_WEST_DEADLINE: begin
          deadline_set = op_arg != 0;
          deadline_length = op_arg;
          deadline_cycle = cycle + op_arg;
          op_index = op_index + 1;
        end
        OP_WEST_GAP: begin
          west_gap_chance = op_arg[7:0];
          op_index = op_index + 1;
        end
        OP_INFO: begin
          merged_records = op_word[31:0];
          op_index = op_index + 1;
        end
        OP_RESET: begin
          if (checking)
            $display("[ocg_tb] cycle %0d: reset with %0d of %0d east words of the section seen", cycle,
                     expected_index - section_start, expected_limit - section_start);
          drive_idle();
          rst_n = 1'b0;
          reset_fall_cycle = cycle;
          reset_window = 1'b1;
          wait_left = op_arg;
          west_state = RESET_LOW;
          busy = 1'b1;
        end
        OP_RANDOM_DRIVE: begin
          wait_left = op_arg == 0 ? 1 : op_arg;
          west_state = RANDOM_DRIVE;
          random_cycle();
          busy = 1'b1;
        end
        OP_END: begin
          drive_idle();
          if (!checking)
            fail("stimulus ended before any reset");
          if (expected_index >= expected_limit) begin
            wait_left = 64;
            west_state = FINISH;
          end
          busy = 1'b1;
        end
        default: fail($sformatf("unknown stimulus operation %0d at line %0d", op_code, op_index));
      endcase
    end
  endtask

  task automatic finish_run();
    int unsigned span;
    $display("[ocg_tb] %s: %0d east words checked over %0d cycles, %0d resets", case_name, checked_words, cycle,
             reset_count);
    if (test_name == "workload") begin
      span = last_record_edge - first_key_edge;
      $display("[ocg_tb] %0d merged records from edge %0d to edge %0d", merged_records, first_key_edge,
               last_record_edge);
      $display("FIGURE records_per_kcycle %0d", (64'(merged_records) * 1000) / span);
    end
    if (test_name == "latency") begin
      if (latency_tiles == 0)
        fail("no qualifying tile was measured");
      $display("[ocg_tb] %0d qualifying tiles measured", latency_tiles);
      $display("FIGURE tile_latency_cycles %0d", latency_worst);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Main sequence
  initial begin
    core_clk = 1'b0;
    scan_clk = 1'b0;
    rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    east_ready = 1'b0;
    drive_idle();

    cycle = 0;
    quiet_cycles = 0;
    west_state = FETCH;
    op_index = 0;
    op_word = '0;
    op_code = OP_END;
    op_arg = '0;
    wait_left = 0;
    offer_taken = 1'b0;
    west_gap_chance = 8'd0;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    reset_window = 1'b0;
    ready_watch = 1'b0;
    ready_deadline = 0;
    reset_count = 0;
    checking = 1'b0;
    expected_index = 0;
    expected_limit = 0;
    section_start = 0;
    checked_words = 0;
    east_waiting = 1'b0;
    east_waiting_type = 1'b0;
    east_waiting_data = '0;
    ready_mode = READY_HIGH;
    ready_chance = 8'd128;
    ready_run_length = 12'd16;
    ready_level = 1'b1;
    ready_run_left = 0;
    ready_hold_left = 0;
    tile_count = 0;
    first_key_seen = 1'b0;
    first_key_edge = 0;
    last_record_edge = 0;
    merged_records = 0;
    latency_index = -1;
    latency_worst = 0;
    latency_tiles = 0;
    measure_latency = 1'b0;
    for (int i = 0; i < TILE_DEPTH; i++)
      tile_last_edge[i] = 0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    if (test_name == "random")
      case_name = $sformatf("random_%0d", seed);
    else
      case_name = test_name;
    measure_latency = test_name == "latency";
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193) ^ case_name.len();
    if (random_state == 0)
      random_state = 32'h1;

    // Reset window in edges after rst_n moves, one in scan mode where the synchronizer is bypassed
    scan_run = test_name == "scan";
    reset_delay = scan_run ? 1 : 3;
    deadline_set = 1'b0;
    deadline_cycle = 0;
    deadline_length = 0;

    // Case files
    stim[0] = {OP_END, 92'd0};
    expected[0] = '0;
    $readmemh({"tests/cases/", case_name, ".stim"}, stim);
    $readmemh({"tests/cases/", case_name, ".exp"}, expected);
    if (stim[0][95:92] != OP_RESET && stim[0][95:92] != OP_RANDOM_DRIVE)
      fail({"cannot read tests/cases/", case_name, ".stim"});

    // Clock, from scan_clk with scan_mode high in the scan run
    if (scan_run) begin
      scan_mode = 1'b1;
      $display("[ocg_tb] run %s, scan_clk period %0d ps, core_clk held low", case_name, SCAN_PERIOD_PS);
      fork
        forever begin
          #((SCAN_PERIOD_PS / 2) * 1ps);
          scan_clk = 1'b1;
          cycle = cycle + 1;
          #((SCAN_PERIOD_PS / 2) * 1ps);
          scan_clk = 1'b0;
        end
      join_none
    end else begin
      $display("[ocg_tb] run %s, core_clk period %0d ps, scan_clk held low", case_name, period_ps);
      fork
        forever begin
          #((period_ps - period_ps / 2) * 1ps);
          core_clk = 1'b1;
          cycle = cycle + 1;
          #((period_ps / 2) * 1ps);
          core_clk = 1'b0;
        end
      join_none
    end

    // One step a cycle, at the falling edge
    forever begin
      if (scan_run)
        @(negedge scan_clk);
      else
        @(negedge core_clk);
      east_step();
      west_step();
      quiet_cycles = quiet_cycles + 1;
      if (quiet_cycles > WATCHDOG_CYCLES)
        fail($sformatf("watchdog, no transfer for %0d cycles (stimulus line %0d)", WATCHDOG_CYCLES, op_index));
      if (cycle > CYCLE_LIMIT)
        fail("cycle limit reached");
    end
  end

endmodule
