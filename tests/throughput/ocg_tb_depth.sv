// Leaf FIFO depth for the throughput run

module ocg_tb_depth;

  parameter int FIFO_DEPTH = 4;

  defparam ocg_tb.dut.FIFO_DEPTH = FIFO_DEPTH;

  // Show the depth that reached the readers
  initial
    $display("[throughput] FIFO_DEPTH %0d at the top, %0d in reader 0, %0d in reader 8", ocg_tb.dut.FIFO_DEPTH,
             ocg_tb.dut.gen_copy[0].u_reader.FIFO_DEPTH, ocg_tb.dut.gen_copy[8].u_reader.FIFO_DEPTH);

endmodule
