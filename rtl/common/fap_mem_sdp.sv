// Simple dual-port memory wrapper: one write port, one read port with one cycle of read latency.
module fap_mem_sdp #(
  parameter int DEPTH      = 512,
  parameter int WIDTH      = 288,
  parameter bit CLEAR_IDLE = 1'b0    // rd_data is zero after a cycle without rd_en
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);

`ifdef FAP_SILICON
  // A memory of FLOP_BITS or less is mostly periphery as a macro, so it is built from flops and carries no code.
  localparam int FLOP_BITS = 4096;

  if (DEPTH * WIDTH <= FLOP_BITS) begin : g_flops
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (wr_en) memory[wr_addr] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_en)           rd_data <= memory[rd_addr];
      else if (CLEAR_IDLE) rd_data <= '0;
    end
  end else begin : g_macro
    logic [WIDTH-1:0] macro_data;
    logic             macro_read;

    fap_sram_sdp #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_macro (
      .wr_clk, .wr_en, .wr_addr, .wr_data,
      .rd_clk, .rd_en, .rd_addr, .rd_data(macro_data)
    );

    always_ff @(posedge rd_clk) macro_read <= rd_en;

    assign rd_data = (CLEAR_IDLE && !macro_read) ? '0 : macro_data;
  end
`else
  // Block RAM. No user reads an address in the cycle it is written, so the collision bypass is left out.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (wr_en) memory[wr_addr] <= wr_data;
  end

  // With CLEAR_IDLE the block RAM's synchronous output reset clears the word, so that several memories
  // read one at a time can be merged by an OR.
  always_ff @(posedge rd_clk) begin
    if (rd_en)           rd_data <= memory[rd_addr];
    else if (CLEAR_IDLE) rd_data <= '0;
  end

`ifndef SYNTHESIS
  // Every user runs both ports on one clock, so a collision shows at the write clock.
  always_ff @(posedge wr_clk) begin
    if (wr_en && rd_en && wr_addr == rd_addr)
      $error("fap_mem_sdp: address %0d read in the cycle it is written", wr_addr);
  end
`endif
`endif

endmodule
