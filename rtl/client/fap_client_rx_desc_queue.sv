// Frame descriptor queue of one client port, two 36-bit entries per frame in one block RAM.
module fap_client_rx_desc_queue
  import fap_pkg::*;
(
  input  logic        clk,                  // gated with the client port receive
  input  logic        clock_on,
  input  logic        rst_n,
  input  logic [1:0]  port_class,

  input  logic        push,
  input  fap_desc_t push_desc,

  output logic        head_valid,
  output fap_desc_t   head_desc,
  input  logic        head_pop,
  output logic        idle,                 // no descriptor stored, staged, at the head or being written

  input  logic        inject_arm,
  input  logic [17:0] inject_data,
  output logic [31:0] inject_status,
  output logic        corrected,            // a stored descriptor was read with a corrected error
  output logic        uncorrectable         // a stored descriptor was read with an uncorrectable error
);

  // STORED FORMAT
  // The arrival is kept as an offset from the stamp, the word count is recomputed from the length and the
  // class is the port's, which cannot change while the buffer holds a frame. That leaves 64 bits and a
  // (72,64) code in two entries. The client MAC never completes a frame whose offset does not fit.
  localparam int OFFSET_BITS = 12;

  typedef struct packed {
    logic [10:0]            bytes;
    logic [8:0]             addr;
    logic [OFFSET_BITS-1:0] offset;
    logic [31:0]            stamp;
  } stored_t;

  /* verilator lint_off UNUSEDSIGNAL */    // words and class are recomputed on the way out
  function automatic stored_t pack(input fap_desc_t desc);
  /* verilator lint_on UNUSEDSIGNAL */
    pack.bytes  = desc.bytes;
    pack.addr   = desc.addr;
    pack.offset = OFFSET_BITS'(desc.arrival - desc.stamp);
    pack.stamp  = desc.stamp;
  endfunction

  function automatic fap_desc_t unpack(input stored_t stored, input logic [1:0] class_);
    unpack.class_  = class_;
    unpack.bytes   = stored.bytes;
    unpack.addr    = stored.addr;
    unpack.words   = words_of(stored.bytes);
    unpack.stamp   = stored.stamp;
    unpack.arrival = stored.stamp + 32'(stored.offset);
  endfunction

  // MEMORY
  // Entry 2i holds bits [35:0] of code word i and entry 2i+1 bits [71:36]. 256 descriptors cover
  // the 512-word buffer at the two-word minimum frame, so the queue cannot overflow.
  logic        mem_wr_en;
  logic [8:0]  mem_wr_addr;
  logic [35:0] mem_wr_data;
  logic        mem_rd_en;
  logic [8:0]  mem_rd_addr;
  logic [35:0] mem_rd_data;

  fap_mem_sdp #(.DEPTH(512), .WIDTH(36)) u_memory (
    .wr_clk(clk), .wr_en(mem_wr_en && clock_on), .wr_addr(mem_wr_addr), .wr_data(mem_wr_data),
    .rd_clk(clk), .rd_en(mem_rd_en && clock_on), .rd_addr(mem_rd_addr), .rd_data(mem_rd_data)
  );

  // POINTERS
  logic [8:0] wr_index, rd_index;       // descriptor index with wrap bit
  logic       upper_pending;            // second entry of the last push still to be written
  logic [35:0] upper_half;
  logic       stored_empty;

  assign stored_empty = (wr_index == rd_index);

  // FETCH AND HEAD
  // fetch_state 1: lower entry on the read port; 2: upper entry on the read port, stage complete.
  // The stage is the read port output while it holds a complete descriptor, so pops two cycles apart
  // never see an empty head.
  logic [1:0]  fetch_state;
  logic        stage_valid;
  logic [35:0] lower_half;
  logic        stage_ready, head_free, take_stage, bypass, fetch_start;
  logic [65:0] checked;                 // {uncorrectable, corrected, data}
  stored_t     stage;
  logic        stage_lost;

  assign checked     = fap_ecc_pkg::correct64({mem_rd_data, lower_half});
  assign stage       = checked[63:0];
  assign stage_lost  = checked[65] && port_class != CLASS_FRONTHAUL;
  assign stage_ready = stage_valid || fetch_state == 2'd2;
  assign head_free   = !head_valid || head_pop;
  assign take_stage  = stage_ready && head_free;
  assign idle        = !head_valid && stored_empty && !upper_pending && fetch_state == 2'd0 && !stage_valid;
  assign bypass      = push && head_free && !stage_ready && fetch_state == 2'd0 &&
                       stored_empty && !upper_pending;
  assign fetch_start = !stored_empty && fetch_state != 2'd1 && (!stage_ready || take_stage);

  // WRITE PORT
  // A push takes the write port for two cycles. Completions of one port are at least four cycles apart.
  stored_t     push_stored;
  logic [71:0] push_code, inject_mask;

  fap_ecc_inject #(.WIDTH(72), .FLIP_BIT('{0, 21, 42, 63, 64, 66, 69, 71}), .FRAMED(1'b0)) u_inject (
    .clk, .rst_n, .arm(inject_arm), .arm_data(inject_data), .mem_write(push && !bypass), .mem_first(1'b1),
    .mask(inject_mask), .status(inject_status)
  );

  assign push_stored = pack(push_desc);
  assign push_code   = {fap_ecc_pkg::encode64(push_stored), push_stored} ^ inject_mask;

  always_comb begin
    mem_wr_en   = 1'b0;
    mem_wr_addr = {wr_index[7:0], 1'b0};
    mem_wr_data = push_code[35:0];
    if (upper_pending) begin
      mem_wr_en   = 1'b1;
      mem_wr_addr = {wr_index[7:0], 1'b1};
      mem_wr_data = upper_half;
    end else if (push && !bypass) begin
      mem_wr_en = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_index      <= '0;
      upper_pending <= 1'b0;
      upper_half    <= '0;
    end else if (clock_on) begin
      upper_pending <= push && !bypass;
      if (push && !bypass) upper_half <= push_code[71:36];
      if (upper_pending)   wr_index <= wr_index + 1'b1;
    end
  end

  // READ PORT
  always_comb begin
    mem_rd_en   = fetch_start || fetch_state == 2'd1;
    mem_rd_addr = {rd_index[7:0], fetch_state == 2'd1};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_index    <= '0;
      fetch_state <= 2'd0;
      stage_valid <= 1'b0;
      lower_half  <= '0;
    end else if (clock_on) begin
      if (fetch_state == 2'd1) begin
        fetch_state <= 2'd2;
        rd_index    <= rd_index + 1'b1;
        lower_half  <= mem_rd_data;
      end else begin
        fetch_state <= fetch_start ? 2'd1 : 2'd0;
      end
      stage_valid <= stage_ready && !take_stage;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_desc  <= '0;
    end else if (clock_on && take_stage && !stage_lost) begin
      head_valid <= 1'b1;
      head_desc  <= unpack(stage, port_class);
    end else if (clock_on && bypass) begin
      head_valid <= 1'b1;
      head_desc  <= push_desc;
    end else if (clock_on && head_pop) begin
      head_valid <= 1'b0;
    end
  end

  // CHECK EVENTS
  // A backhaul descriptor with an uncorrectable error is dropped here, because its address and length cannot
  // be trusted. A fronthaul one still becomes the head, since the uplink reads fronthaul frames from its own
  // copy and uses the head only to pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else if (clock_on) begin
      corrected     <= take_stage && checked[64] && !checked[65];
      uncorrectable <= take_stage && checked[65];
    end
  end

endmodule
