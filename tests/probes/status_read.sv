// STATUS reads served by the core, frame-start blocks taken and commits, with their clk edge,
// for comparing a bench miss on STATUS with the edge that served the read
module nrc_status_read_probe;
  longint edge_number = 0;

  always @(posedge nrc_tb.dut.clk) begin
    edge_number++;
    if (nrc_tb.dut.u_regs.serve && !nrc_tb.dut.u_regs.port_we && nrc_tb.dut.u_regs.port_word == nrc_tb.dut.u_regs.WORD_STATUS)
      $display("status_read %0t ps edge %0d STATUS read served: 0x%08h", $realtime, edge_number, nrc_tb.dut.u_regs.read_value);
    if (nrc_tb.dut.u_input.starts)
      $display("status_read %0t ps edge %0d frame-start block taken", $realtime, edge_number);
    if (nrc_tb.dut.u_regs.commit)
      $display("status_read %0t ps edge %0d commit, geometry refused becomes %0b", $realtime, edge_number, ~nrc_tb.dut.u_regs.geometry_fits);
  end
endmodule
