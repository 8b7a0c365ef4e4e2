// Downlink queues and the round-robin read of the buffer for the eight client transmitters.
module fap_trunk_rx_read (
  input  logic         clk,
  input  logic         rst_n,
  // committed frames
  input  logic         commit_valid,
  input  logic [2:0]   commit_port,
  input  logic         commit_fronthaul,
  input  logic [6:0]   commit_first,
  input  logic [6:0]   commit_last,
  input  logic [10:0]  commit_bytes,
  // buffer and page links
  output logic         buffer_read,
  output logic [9:0]   buffer_address,
  input  logic [287:0] buffer_data,
  output logic [6:0]   next_address,
  input  logic [6:0]   next_page,
  // pages left behind
  output logic         free_valid,
  output logic [6:0]   free_page,
  output logic [2:0]   free_port,
  output logic         free_fronthaul,   // the page is charged to the port's reserve
  // words to the client transmitters, one cycle after the grant
  input  logic [7:0]   client_room,
  output logic [7:0]   client_load,
  output logic [255:0] client_data,
  output logic         client_eof,
  output logic [4:0]   client_last,
  output logic         client_error,
  // events and status
  output logic         event_corrected,
  output logic         event_uncorrectable,
  output logic [7:0]   queued_frames [8]
);

  localparam int PAGES       = 128;
  localparam int PAGE_BITS   = 7;
  localparam int OFFSET_BITS = 3;

  typedef struct packed {
    logic                 fronthaul;
    logic [PAGE_BITS-1:0] page;
    logic [10:0]          bytes;
  } link_t;

  // PORT STATE
  logic [7:0]             busy;                    // reading a frame
  logic [7:0]             fronthaul;               // class of that frame's charge
  logic [PAGE_BITS-1:0]   page [8];
  logic [OFFSET_BITS-1:0] offset [8];
  logic [5:0]             remaining [8];           // words left, the next one included
  logic [4:0]             last_byte [8];           // byte index of the last byte in the end word
  logic [7:0]             operation;               // a grant of the last cycle is completing
  logic [7:0]             pending [8];             // committed frames not yet started
  logic [7:0]             head_valid;
  logic [PAGE_BITS-1:0]   head_page [8];
  logic [10:0]            head_bytes [8];
  logic [7:0]             head_fronthaul;
  logic [PAGE_BITS-1:0]   tail [8];                // last page of the newest committed frame

  // Frames of one port are linked by the last page of each frame. A frame committed while none is
  // waiting becomes the head, so a link is only written behind a waiting frame and only read once
  // that frame has been read, before its last page is returned.
  logic  link_write;
  link_t link_write_data;
  logic  link_read;
  link_t link_read_data;

  assign link_write            = commit_valid && pending[commit_port] != 0;
  assign link_write_data.fronthaul = commit_fronthaul;
  assign link_write_data.page      = commit_first;
  assign link_write_data.bytes     = commit_bytes;

  // ARBITER
  // The search starts after the port served last, so every port waits at most seven cycles. The
  // grant is one-hot and the granted port's state is picked by and-or, to keep the path from a
  // transmitter's room to the buffer address short.
  logic [7:0]             request;
  logic [7:0]             upper;
  logic [7:0]             pick;
  logic [7:0]             grant;
  logic [7:0]             above;                  // ports after the one served last
  logic                   granted;
  logic [2:0]             grant_port;
  logic [PAGE_BITS-1:0]   grant_page;
  logic [OFFSET_BITS-1:0] grant_offset;
  logic [4:0]             grant_last_byte;
  logic                   grant_last;
  logic                   grant_cross;
  logic                   grant_next_frame;
  logic                   grant_from_link;
  logic                   grant_fronthaul;

  always_comb begin
    request = busy & ~operation & client_room;
    upper   = request & above;
    pick    = (upper != 0) ? upper : request;
    grant   = pick & (~pick + 1'b1);
    granted = request != 0;

    grant_port       = '0;
    grant_page       = '0;
    grant_offset     = '0;
    grant_last_byte  = '0;
    grant_last       = 1'b0;
    grant_cross      = 1'b0;
    grant_next_frame = 1'b0;
    grant_from_link  = 1'b0;
    grant_fronthaul  = 1'b0;
    for (int p = 0; p < 8; p++) begin
      if (grant[p]) begin
        grant_port       |= 3'(p);
        grant_page       |= page[p];
        grant_offset     |= offset[p];
        grant_last_byte  |= last_byte[p];
        grant_last       |= remaining[p] == 6'd1;
        grant_cross      |= remaining[p] != 6'd1 && offset[p] == '1;
        grant_next_frame |= remaining[p] == 6'd1 && pending[p] != 0;
        grant_from_link  |= remaining[p] == 6'd1 && pending[p] != 0 && !head_valid[p];
        grant_fronthaul  |= fronthaul[p];
      end
    end
  end

  assign buffer_read    = granted;
  assign buffer_address = {grant_page, grant_offset};
  assign next_address   = grant_page;
  assign link_read      = granted && grant_from_link;

  fap_mem_sdp #(.DEPTH(PAGES), .WIDTH($bits(link_t))) u_links (
    .wr_clk(clk), .wr_en(link_write), .wr_addr(tail[commit_port]), .wr_data(link_write_data),
    .rd_clk(clk), .rd_en(link_read), .rd_addr(grant_page), .rd_data(link_read_data)
  );

  // OPERATION IN FLIGHT
  logic                 op_valid;
  logic [2:0]           op_port;
  logic [PAGE_BITS-1:0] op_page;
  logic                 op_last;
  logic                 op_cross;
  logic                 op_from_link;
  logic                 op_fronthaul;
  logic [4:0]           op_last_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above        <= '0;
      op_valid     <= 1'b0;
      op_port      <= '0;
      op_page      <= '0;
      op_last      <= 1'b0;
      op_cross     <= 1'b0;
      op_from_link <= 1'b0;
      op_fronthaul <= 1'b0;
      op_last_byte <= '0;
    end else begin
      if (granted) above <= ~(grant | (grant - 1'b1));
      op_valid     <= granted;
      op_port      <= grant_port;
      op_page      <= grant_page;
      op_last      <= grant_last;
      op_cross     <= grant_cross;
      op_from_link <= grant_from_link;
      op_fronthaul <= grant_fronthaul;
      op_last_byte <= grant_last_byte;
    end
  end

  // WORD DELIVERY
  logic [269:0] corrected_word;
  logic         corrected, uncorrectable;

  fap_ecc_correct u_correct (
    .mem_word(buffer_data), .word(corrected_word), .corrected(corrected), .uncorrectable(uncorrectable)
  );

  logic unused_control;
  assign unused_control = ^corrected_word[269:256];

  assign client_load         = op_valid ? 8'(1) << op_port : 8'd0;
  assign client_data         = corrected_word[255:0];
  assign client_eof          = op_last;
  assign client_last         = op_last ? op_last_byte : 5'd31;
  assign client_error        = uncorrectable;

  // The counts take a cycle more, off the path from the buffer through the decoder.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_corrected     <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      event_corrected     <= op_valid && corrected;
      event_uncorrectable <= op_valid && uncorrectable;
    end
  end

  assign free_valid = op_valid && (op_cross || op_last);
  assign free_page  = op_page;
  assign free_port  = op_port;

  // The class goes with the operation, because the port may start its next frame before the last
  // page of this one is returned.
  assign free_fronthaul = op_fronthaul;

  // QUEUE AND READ STATE
  logic [7:0] start_local;
  logic [7:0] commit_here;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      start_local[p] = !busy[p] && head_valid[p];
      commit_here[p] = commit_valid && commit_port == 3'(p);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= '0;
      fronthaul      <= '0;
      operation      <= '0;
      head_valid     <= '0;
      head_fronthaul <= '0;
      for (int p = 0; p < 8; p++) begin
        page[p]       <= '0;
        offset[p]     <= '0;
        remaining[p]  <= '0;
        last_byte[p]  <= '0;
        pending[p]    <= '0;
        head_page[p]  <= '0;
        head_bytes[p] <= '0;
        tail[p]       <= '0;
      end
    end else begin
      operation <= grant;

      for (int p = 0; p < 8; p++) begin
        pending[p] <= pending[p] + 8'(commit_here[p])
                    - 8'(start_local[p] || (grant[p] && grant_next_frame));

        if (commit_here[p]) begin
          tail[p] <= commit_last;
          if (pending[p] == 0) begin
            head_valid[p]     <= 1'b1;
            head_fronthaul[p] <= commit_fronthaul;
            head_page[p]      <= commit_first;
            head_bytes[p]     <= commit_bytes;
          end
        end

        // A frame starts from the head register without a buffer read, or from the link of the
        // frame just finished.
        if (start_local[p] || (grant[p] && grant_next_frame && head_valid[p])) begin
          busy[p]       <= 1'b1;
          fronthaul[p]  <= head_fronthaul[p];
          head_valid[p] <= 1'b0;
          page[p]       <= head_page[p];
          offset[p]     <= '0;
          remaining[p]  <= fap_pkg::words_of(head_bytes[p]);
          last_byte[p]  <= 5'(head_bytes[p] - 11'd1);
        end else if (grant[p]) begin
          offset[p]    <= offset[p] + 1'b1;
          remaining[p] <= remaining[p] - 1'b1;
          if (grant_last) begin
            offset[p] <= '0;
            if (!grant_next_frame) busy[p] <= 1'b0;
          end
        end

        if (op_valid && op_port == 3'(p)) begin
          if (op_cross) page[p] <= next_page;
          if (op_from_link) begin
            fronthaul[p] <= link_read_data.fronthaul;
            page[p]      <= link_read_data.page;
            remaining[p] <= fap_pkg::words_of(link_read_data.bytes);
            last_byte[p] <= 5'(link_read_data.bytes - 11'd1);
          end
        end
      end
    end
  end

  assign queued_frames = pending;

endmodule
