module wdn_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [7:0] last_addr;
  logic       accessed;
  logic       macro_ce;
  logic       macro_we;
  logic [7:0] macro_addr;

  // Between accesses the macro rereads the last address, because the kit macro
  // gives no defined read data on a cycle without chip enable. After a write
  // this shows the new word from the second cycle on.
  always_ff @(posedge clk) begin
    if (ce) begin
      last_addr <= addr;
    end
  end

  // stays unknown in a four-state start until the first access, which keeps
  // the macro disabled rather than reading an unknown address
  always_ff @(posedge clk) begin
    accessed <= accessed | ce;
  end

  assign macro_ce = ce | accessed;
  assign macro_we = ce & we;
  assign macro_addr = ce ? addr : last_addr;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
