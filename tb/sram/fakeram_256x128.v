module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // stuck bit requested by the bench for this instance
  string path;
  int fault_serial = -1;
  bit faulty = 1'b0;

  // region bank that this instance holds, for the bench's copy of the banks
  int bank = -1;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i < nrc_tb_pkg::REGION_BANKS; i++)
      if (nrc_tb_pkg::names_instance(path, nrc_tb_pkg::macro_name(nrc_tb_pkg::CTU_BANKS + i))) bank = i;
  end

  always @(posedge clk) begin
    if (fault_serial != nrc_tb_pkg::fault_serial) begin
      fault_serial = nrc_tb_pkg::fault_serial;
      faulty = nrc_tb_pkg::names_instance(path, nrc_tb_pkg::fault_instance);
    end
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
        if (bank >= 0) nrc_tb_pkg::region_bank[bank][addr_in] <= wd_in;
      end else if (we_in === 1'b0) begin
        if (faulty && (nrc_tb_pkg::fault_address < 0 || nrc_tb_pkg::fault_address == int'(addr_in))) begin
          reg [BITS-1:0] word;
          word = mem[addr_in];
          word[nrc_tb_pkg::fault_bit] = nrc_tb_pkg::fault_value;
          rd_out <= word;
        end else begin
          rd_out <= mem[addr_in];
        end
      end else begin
        rd_out <= {BITS{1'bx}};
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
