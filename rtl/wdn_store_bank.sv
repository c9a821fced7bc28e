module wdn_store_bank #(
  parameter int               PORTS         = 2,
  parameter logic [PORTS-1:0] WRITE         = '0,
  parameter logic [PORTS-1:0] FAST          = '0,
  parameter bit               READ_REGISTER = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PORTS-1:0]        request,
  input  logic [PORTS-1:0][7:0]   address,
  input  logic [PORTS-1:0][127:0] write_data,
  output logic [PORTS-1:0]        grant,
  output logic                    sram_ce,
  output logic                    sram_we,
  output logic [7:0]              sram_addr,
  output logic [127:0]            sram_wdata,
  input  logic [127:0]            sram_rdata,
  output logic [PORTS-1:0]        deliver,
  output logic [127:0]            deliver_data
);

  logic [PORTS-1:0] pick;
  logic [PORTS-1:0] grant_q;
  logic [PORTS-1:0] read_access_q;

  // a port granted in the last cycle still shows its old request
  wdn_store_arbiter #(
    .PORTS (PORTS),
    .WRITE (WRITE),
    .FAST  (FAST)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request & ~grant_q),
    .grant   (pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      read_access_q <= '0;
    end else begin
      grant_q <= pick;
      read_access_q <= grant_q & ~WRITE;
    end
  end

  assign grant = grant_q;

  // the macro inputs come through one AND-OR level from the granted port's own
  // address and write registers, which hold until the access edge. This spares
  // a 128-bit write register at every macro, and the early macro clock still
  // meets hold.
  always_comb begin
    sram_addr = '0;
    sram_wdata = '0;
    for (int i = 0; i < PORTS; i++) begin
      sram_addr = sram_addr | (address[i] & {8{grant_q[i]}});
      if (WRITE[i]) begin
        sram_wdata = sram_wdata | (write_data[i] & {128{grant_q[i]}});
      end
    end
  end

  assign sram_ce = |grant_q;
  assign sram_we = |(grant_q & WRITE);

  // read return
  if (READ_REGISTER) begin : g_read_register
    logic [PORTS-1:0] deliver_q;
    logic [127:0]     rdata_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deliver_q <= '0;
      end else begin
        deliver_q <= read_access_q;
      end
    end

    always_ff @(posedge clk) begin
      rdata_q <= sram_rdata;
    end

    assign deliver = deliver_q;
    assign deliver_data = rdata_q;
  end else begin : g_read_direct
    assign deliver = read_access_q;
    assign deliver_data = sram_rdata;
  end

endmodule
