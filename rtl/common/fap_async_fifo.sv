// Gray-pointer crossing FIFO that resets as a unit, with show-ahead read.
module fap_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_flush,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_flush
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  pointer_t wr_binary, wr_gray, rd_gray_at_wr;
  pointer_t rd_binary, rd_gray, wr_gray_at_rd;

  // RESET HANDSHAKE
  // A reset on one side raises that side's request. The far side, which may keep running, blocks its
  // interface, clears its own pointer synchronously and acknowledges. The side in reset holds its pointer
  // and clears it synchronously only once it sees the acknowledge, because the far side samples the pointer
  // and the request through separate synchronizers and must be blocked before the pointer moves. The
  // request falls a cycle after that clear. Each side resumes only when the four phases are complete.
  // The pointers have no reset of their own, since a reset from the far clock would need a synchronizer of
  // its own; the handshake that follows every reset, power-up included, clears both.
  logic wr_request, rd_request;
  logic wr_ack, rd_ack;
  logic rd_request_at_wr, rd_ack_at_wr;
  logic wr_request_at_rd, wr_ack_at_rd;
  logic wr_clear, rd_clear;
  logic wr_cleared, rd_cleared;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)                       wr_request <= 1'b1;
    else if (rd_ack_at_wr && wr_cleared) wr_request <= 1'b0;
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)                       rd_request <= 1'b1;
    else if (wr_ack_at_rd && rd_cleared) rd_request <= 1'b0;
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ack     <= 1'b0;
      wr_cleared <= 1'b0;
    end else begin
      wr_ack     <= rd_request_at_wr;
      wr_cleared <= wr_clear;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ack     <= 1'b0;
      rd_cleared <= 1'b0;
    end else begin
      rd_ack     <= wr_request_at_rd;
      rd_cleared <= rd_clear;
    end
  end

  fap_sync #(.WIDTH(2)) u_sync_at_wr (
    .clk(wr_clk), .rst_n(wr_rst_n),
    .d({rd_request, rd_ack}), .q({rd_request_at_wr, rd_ack_at_wr})
  );

  fap_sync #(.WIDTH(2)) u_sync_at_rd (
    .clk(rd_clk), .rst_n(rd_rst_n),
    .d({wr_request, wr_ack}), .q({wr_request_at_rd, wr_ack_at_rd})
  );

  assign wr_flush = wr_request || wr_ack || rd_request_at_wr || rd_ack_at_wr;
  assign rd_flush = rd_request || rd_ack || wr_request_at_rd || wr_ack_at_rd;
  assign wr_clear = wr_request ? rd_ack_at_wr : wr_flush;
  assign rd_clear = rd_request ? wr_ack_at_rd : rd_flush;

  // WRITE SIDE
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_en && wr_ready) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && wr_ready) memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
  end

  fap_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_pointer_at_wr (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(rd_gray), .q(rd_gray_at_wr)
  );

  // FULL COMPARE
  // The compare is cut into pairs of pointer bits, and each pair and the flush are kept as nets of their own,
  // so it maps to two LUT levels whatever the write enable brings. The mapper relaxes every path up to the
  // depth of the slowest one in the netlist, and left whole the compare took four levels beside the 125 MHz
  // RGMII receive logic.
  localparam int PAIRS = DEPTH_LOG2 / 2 + 1;

  pointer_t                     wr_full_gray;
  (* keep *) logic [PAIRS-1:0]  wr_differs;
  (* keep *) logic              wr_blocked;

  assign wr_full_gray = {~rd_gray_at_wr[DEPTH_LOG2 -: 2], rd_gray_at_wr[DEPTH_LOG2-2:0]};

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int LOW  = 2 * pair;
    localparam int HIGH = 2 * pair + 1 > DEPTH_LOG2 ? DEPTH_LOG2 : 2 * pair + 1;
    assign wr_differs[pair] = wr_gray[HIGH:LOW] != wr_full_gray[HIGH:LOW];
  end

  assign wr_blocked = wr_flush;
  assign wr_ready   = !wr_blocked && wr_differs != '0;

`ifndef SYNTHESIS
  // The checks use the reset as a clocked disable, which lint reports as a mixed reset.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && wr_ready != (!wr_flush && wr_gray != wr_full_gray))
      $error("fap_async_fifo: grouped full compare differs from the plain one");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // READ SIDE

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_en && rd_valid) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
    end
  end

  fap_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_pointer_at_rd (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(wr_gray), .q(wr_gray_at_rd)
  );

  assign rd_valid = !rd_flush && (rd_gray != wr_gray_at_rd);
  assign rd_data  = memory[rd_binary[DEPTH_LOG2-1:0]];

endmodule
