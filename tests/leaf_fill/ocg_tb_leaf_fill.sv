// Leaf FIFO fill probe

module ocg_tb_leaf_fill;

  localparam int READERS = 9;

  int depth [READERS];
  int dz [READERS];
  int dy [READERS];
  int highest [READERS];
  int full_cycle [READERS];
  bit full_seen [READERS];
  bit known [READERS];

  // Show the block's depth
  initial
    $display("[leaf_fill] FIFO_DEPTH %0d in the block", ocg_tb.dut.FIFO_DEPTH);

  // Watch each reader's entry count
  // The count is read from the reader's own flops, because its ports show only whether the head
  // is valid. Every change is seen, whatever clock the reader runs on.
  for (genvar p = 0; p < READERS; p++) begin : gen_watch
    logic [7:0] count;

    // Take the reader's parameters
    initial begin
      depth[p] = ocg_tb.dut.gen_copy[p].u_reader.FIFO_DEPTH;
      dz[p] = ocg_tb.dut.gen_copy[p].u_reader.DZ;
      dy[p] = ocg_tb.dut.gen_copy[p].u_reader.DY;
      $display("[leaf_fill] reader %0d (dz %0d, dy %0d) built with FIFO_DEPTH %0d", p, dz[p], dy[p], depth[p]);
    end

    always @(ocg_tb.dut.gen_copy[p].u_reader.leaf_count) begin
      count = 8'(ocg_tb.dut.gen_copy[p].u_reader.leaf_count);

      // Flag unknown counts after reset
      if ($isunknown(count)) begin
        if (known[p])
          $display("[leaf_fill] cycle %0d: reader %0d count unknown", ocg_tb.cycle, p);
      end else begin
        known[p] = 1'b1;
        if (int'(count) > highest[p])
          highest[p] = int'(count);

        // Note full and over-full counts
        if (int'(count) == depth[p] && !full_seen[p]) begin
          full_seen[p] = 1'b1;
          full_cycle[p] = ocg_tb.cycle;
          $display("[leaf_fill] cycle %0d: reader %0d full at %0d entries", ocg_tb.cycle, p, count);
        end
        if (int'(count) > depth[p])
          $display("[leaf_fill] cycle %0d: reader %0d holds %0d entries, over FIFO_DEPTH %0d", ocg_tb.cycle, p,
                   count, depth[p]);
      end
    end
  end

  // Report each reader's highest count
  final begin
    for (int p = 0; p < READERS; p++) begin
      if (full_seen[p])
        $display("[leaf_fill] reader %0d (dz %0d, dy %0d): highest %0d of FIFO_DEPTH %0d, first full at cycle %0d",
                 p, dz[p], dy[p], highest[p], depth[p], full_cycle[p]);
      else
        $display("[leaf_fill] reader %0d (dz %0d, dy %0d): highest %0d of FIFO_DEPTH %0d, never full", p, dz[p],
                 dy[p], highest[p], depth[p]);
    end
  end

endmodule
