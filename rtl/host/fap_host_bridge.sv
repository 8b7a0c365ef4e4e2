// USB FIFO host bridge: byte protocol on the USB clock, register and trace requests on the core clock.
module fap_host_bridge #(
  parameter int REQUEST_TIMEOUT = 32768    // USB clocks without a byte before a partial request is dropped
) (
  // FT232H synchronous FIFO, USB domain, straight from and to the pad buffers
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic [7:0]  usb_data_tristate,   // one per pad, high while the FIFO drives the bus
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // core domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        host_req,
  output logic        host_write,
  output logic [15:0] host_addr,
  output logic [31:0] host_wdata,
  output logic        host_timeout,        // one cycle per partial request dropped
  input  logic        host_ack,
  input  logic        host_error,
  input  logic [31:0] host_rdata,
  output logic        trace_read_req,
  output logic [19:0] trace_read_start,
  output logic [15:0] trace_read_count,
  input  logic        trace_read_ack,
  input  logic        trace_read_error,
  input  logic        trace_read_valid,
  input  logic [63:0] trace_read_record,
  output logic        trace_read_ready
);

  localparam logic [7:0] OP_WRITE = 8'h57;
  localparam logic [7:0] OP_READ  = 8'h52;
  localparam logic [7:0] OP_TRACE = 8'h54;
  localparam logic [7:0] STATUS_OK      = 8'h00;
  localparam logic [7:0] STATUS_ERROR   = 8'h01;
  localparam logic [7:0] STATUS_UNKNOWN = 8'h02;

  typedef enum logic [1:0] {KIND_WRITE, KIND_READ, KIND_TRACE} kind_e;

  // CROSSINGS
  // Commands carry {kind, address or record count, data or first record}. Responses carry
  // {status, data} for a register access or a trace status, or one trace record.
  logic        command_push, command_ready, command_valid, command_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        command_write_flush, command_read_flush;   // whole commands only, nothing to drop
  /* verilator lint_on UNUSEDSIGNAL */
  logic [49:0] command_in, command_out;
  logic        response_push, response_ready, response_valid, response_pop, response_far_flush;
  logic        response_near_flush;
  logic [63:0] response_in, response_out;

  fap_async_fifo #(.WIDTH(50), .DEPTH_LOG2(2)) u_command (
    .wr_clk(usb_clk), .wr_rst_n(usb_rst_n), .wr_en(command_push), .wr_data(command_in),
    .wr_ready(command_ready), .wr_flush(command_write_flush),
    .rd_clk(clk), .rd_rst_n(rst_n), .rd_en(command_pop), .rd_valid(command_valid),
    .rd_data(command_out), .rd_flush(command_read_flush)
  );

  fap_async_fifo #(.WIDTH(64), .DEPTH_LOG2(4)) u_response (
    .wr_clk(clk), .wr_rst_n(rst_n), .wr_en(response_push), .wr_data(response_in),
    .wr_ready(response_ready), .wr_flush(response_far_flush),
    .rd_clk(usb_clk), .rd_rst_n(usb_rst_n), .rd_en(response_pop), .rd_valid(response_valid),
    .rd_data(response_out), .rd_flush(response_near_flush)
  );

  // USB SIDE: I/O REGISTERS
  // RXF#, TXE# and read data are taken in the pad cells on the falling edge, inside the window that the FIFO
  // holds them stable, and the logic reads them at the next rising edge. That keeps the handshake of a design
  // that samples the pins at the rising edge but leaves half a clock for the paths below. nextpnr times these
  // pad registers as rising-edge ones, so only the bridge routed alone checks that half clock.
  logic [7:0] data_fall;
  logic       rxf_n_fall, txe_n_fall;

  (* syn_useioff *)
  always_ff @(negedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      data_fall  <= '0;
      rxf_n_fall <= 1'b1;
      txe_n_fall <= 1'b1;
    end else begin
      data_fall  <= usb_data_in;
      rxf_n_fall <= usb_rxf_n;
      txe_n_fall <= usb_txe_n;
    end
  end

  // USB SIDE: RECEIVE
  typedef enum logic [2:0] {RECEIVE, DISPATCH, AWAIT, SEND, FINISH} usb_state_e;

  usb_state_e  usb_state, usb_state_next;
  logic [7:0]  opcode, opcode_next;
  logic [47:0] arguments, arguments_next;
  logic [2:0]  needed, needed_next;    // argument bytes still to read
  logic        byte_taken;
  logic        command_done;
  logic [$clog2(REQUEST_TIMEOUT)-1:0] silent_clocks, silent_clocks_next;
  logic        request_expired;
  logic [1:0]  expired_stretch, expired_stretch_next;
  logic        expired_level, expired_level_next;   // high for four USB clocks, so the core clock samples it

  // Strobes and the data byte as the pads show them. Each has a twin in a pad cell, and both carry keep so
  // that synthesis does not merge them, because a flop in a pad cell cannot feed the fabric.
  logic        rd_n, oe_n, wr_n, data_oe;
  logic        rd_n_next, oe_n_next, wr_n_next, data_oe_next, siwu_n_next;

  assign byte_taken      = (usb_state == RECEIVE) && !rd_n && !rxf_n_fall;
  assign request_expired = (usb_state == RECEIVE) && (needed != 0) && !byte_taken &&
                           (silent_clocks == $bits(silent_clocks)'(REQUEST_TIMEOUT - 1));

  function automatic logic known(input logic [7:0] code);
    known = (code == OP_WRITE) || (code == OP_READ) || (code == OP_TRACE);
  endfunction

  always_comb begin
    if (needed == 0)
      command_done = !known(data_fall);
    else
      command_done = (needed == 3'd1);
  end

  // USB SIDE: RESPONSE
  // The USB side knows the shape of every response, so it completes one on its own when the core
  // side is reset in the middle of it, and the host never loses its place in the byte stream.
  logic [63:0] send_bytes, send_bytes_next;
  logic [3:0]  send_count, send_count_next;
  logic [15:0] records_left, records_left_next;
  logic        status_pending, status_pending_next;
  logic        core_lost, core_lost_next;
  logic        send_taken;
  logic [63:0] item;
  logic [3:0]  item_bytes;

  assign send_taken = (usb_state == SEND) && !wr_n && !txe_n_fall;

  logic [63:0] received;

  always_comb begin
    received = core_lost ? 64'h0 : response_out;
    if (core_lost && status_pending) received[39:32] = STATUS_ERROR;
    item       = received;
    item_bytes = 4'd8;
    if (status_pending) begin
      if (opcode == OP_READ) begin
        item       = {24'h0, received[7:0], received[15:8], received[23:16], received[31:24], received[39:32]};
        item_bytes = 4'd5;
      end else begin
        item       = {56'h0, received[39:32]};
        item_bytes = 4'd1;
      end
    end
  end

  assign response_pop = (usb_state == AWAIT) && response_valid && !core_lost;

  // USB SIDE: NEXT STATE
  always_comb begin
    usb_state_next       = usb_state;
    rd_n_next            = rd_n;
    oe_n_next            = oe_n;
    wr_n_next            = wr_n;
    siwu_n_next          = 1'b1;
    data_oe_next         = data_oe;
    opcode_next          = opcode;
    arguments_next       = arguments;
    needed_next          = needed;
    send_bytes_next      = send_bytes;
    send_count_next      = send_count;
    records_left_next    = records_left;
    status_pending_next  = status_pending;
    core_lost_next       = core_lost;
    silent_clocks_next   = silent_clocks;
    expired_stretch_next = expired_stretch;
    expired_level_next   = expired_level;

    if (request_expired) begin
      expired_level_next   = 1'b1;
      expired_stretch_next = 2'd3;
    end else if (expired_stretch != 0) begin
      expired_stretch_next = expired_stretch - 1'b1;
    end else begin
      expired_level_next = 1'b0;
    end

    case (usb_state)
      // OE_N falls a cycle ahead of RD_N, and a byte counts on an edge with RD_N and RXF_N both low.
      // Both stay low until the command is complete, so a FIFO that empties for a while loses nothing.
      // A partial request that waits REQUEST_TIMEOUT clocks for its next byte is dropped, and the next byte
      // is read as a code byte.
      RECEIVE: begin
        if (byte_taken || needed == 0) silent_clocks_next = '0;
        else                           silent_clocks_next = silent_clocks + 1'b1;

        if (byte_taken) begin
          if (needed == 0) begin
            opcode_next = data_fall;
            needed_next = (data_fall == OP_WRITE) ? 3'd6 : (data_fall == OP_READ) ? 3'd2 :
                          (data_fall == OP_TRACE) ? 3'd5 : 3'd0;
          end else begin
            arguments_next = {arguments[39:0], data_fall};
            needed_next    = needed - 1'b1;
          end
        end

        if (request_expired) begin
          needed_next = '0;
          rd_n_next   = 1'b1;
          oe_n_next   = 1'b1;
        end else if (byte_taken && command_done) begin
          rd_n_next      = 1'b1;
          oe_n_next      = 1'b1;
          usb_state_next = DISPATCH;
        end else if (data_oe) begin
          rd_n_next = 1'b1;
          oe_n_next = 1'b1;
        end else if (oe_n) begin
          oe_n_next = rxf_n_fall;
        end else begin
          rd_n_next = 1'b0;
        end
        status_pending_next = 1'b1;
        core_lost_next      = 1'b0;
      end

      DISPATCH: begin
        if (!known(opcode)) begin
          send_bytes_next     = {56'h0, STATUS_UNKNOWN};
          send_count_next     = 4'd1;
          status_pending_next = 1'b0;
          records_left_next   = '0;
          usb_state_next      = SEND;
        end else if (command_ready) begin
          records_left_next = (opcode == OP_TRACE) ? arguments[15:0] : 16'h0;
          usb_state_next    = AWAIT;
        end
      end

      AWAIT: begin
        if (response_near_flush) core_lost_next = 1'b1;
        if (response_valid || core_lost) begin
          send_bytes_next = item;
          send_count_next = item_bytes;
          usb_state_next  = SEND;
          if (status_pending) begin
            status_pending_next = 1'b0;
            if (item[7:0] != STATUS_OK) records_left_next = '0;
          end else begin
            records_left_next = records_left - 1'b1;
          end
        end
      end

      // WR_N stays low while a byte waits, and the byte counts on an edge with TXE_N low.
      SEND: begin
        if (response_near_flush) core_lost_next = 1'b1;
        data_oe_next = 1'b1;
        if (send_taken) begin
          send_bytes_next = send_bytes >> 8;
          send_count_next = send_count - 1'b1;
          if (send_count == 4'd1) begin
            wr_n_next = 1'b1;
            if (records_left != 0) usb_state_next = AWAIT;
            else                   usb_state_next = FINISH;
          end
        end else begin
          wr_n_next = 1'b0;
        end
      end

      FINISH: begin
        data_oe_next   = 1'b0;
        siwu_n_next    = 1'b0;
        usb_state_next = RECEIVE;
      end

      default: usb_state_next = RECEIVE;
    endcase
  end

  // USB SIDE: REGISTERS
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      usb_state       <= RECEIVE;
      opcode          <= '0;
      arguments       <= '0;
      needed          <= '0;
      send_count      <= '0;
      records_left    <= '0;
      status_pending  <= 1'b0;
      core_lost       <= 1'b0;
      silent_clocks   <= '0;
      expired_stretch <= '0;
      expired_level   <= 1'b0;
    end else begin
      usb_state       <= usb_state_next;
      opcode          <= opcode_next;
      arguments       <= arguments_next;
      needed          <= needed_next;
      send_count      <= send_count_next;
      records_left    <= records_left_next;
      status_pending  <= status_pending_next;
      core_lost       <= core_lost_next;
      silent_clocks   <= silent_clocks_next;
      expired_stretch <= expired_stretch_next;
      expired_level   <= expired_level_next;
    end
  end

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      rd_n       <= 1'b1;
      oe_n       <= 1'b1;
      wr_n       <= 1'b1;
      data_oe    <= 1'b0;
      send_bytes <= '0;
    end else begin
      rd_n       <= rd_n_next;
      oe_n       <= oe_n_next;
      wr_n       <= wr_n_next;
      data_oe    <= data_oe_next;
      send_bytes <= send_bytes_next;
    end
  end

  // Pad cells, rising edge
  (* syn_useioff, keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      usb_rd_n     <= 1'b1;
      usb_oe_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_siwu_n   <= 1'b1;
      usb_data_out <= '0;
    end else begin
      usb_rd_n     <= rd_n_next;
      usb_oe_n     <= oe_n_next;
      usb_wr_n     <= wr_n_next;
      usb_siwu_n   <= siwu_n_next;
      usb_data_out <= send_bytes_next[7:0];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_tristate
    (* syn_useioff, keep *)
    always_ff @(posedge usb_clk or negedge usb_rst_n) begin
      if (!usb_rst_n) usb_data_tristate[i] <= 1'b1;
      else            usb_data_tristate[i] <= !data_oe_next;
    end
  end

  assign command_push = (usb_state == DISPATCH) && known(opcode) && command_ready;

  always_comb begin
    command_in = '0;
    case (opcode)
      OP_WRITE: command_in = {KIND_WRITE, arguments[47:32], arguments[31:0]};
      OP_READ:  command_in = {KIND_READ, arguments[15:0], 32'h0};
      default:  command_in = {KIND_TRACE, arguments[15:0], 12'h0, arguments[35:16]};
    endcase
  end

  // TIME-OUT EVENT
  logic expired_at_core, expired_seen;

  fap_sync u_expired_sync (.clk, .rst_n, .d(expired_level), .q(expired_at_core));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) expired_seen <= 1'b0;
    else        expired_seen <= expired_at_core;
  end

  assign host_timeout = expired_at_core && !expired_seen;

  // CORE SIDE
  // A response whose USB side was reset meanwhile is still collected, then dropped.
  typedef enum logic [2:0] {IDLE, REGISTER, PUSH_LAST, TRACE_WAIT, PUSH_STATUS, STREAM} core_state_e;

  core_state_e core_state;
  kind_e       command_kind;
  logic        abandon;
  logic [63:0] pending_item;
  logic [15:0] stream_left;

  assign command_kind = kind_e'(command_out[49:48]);
  assign command_pop  = (core_state == IDLE) && command_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state       <= IDLE;
      abandon          <= 1'b0;
      host_req         <= 1'b0;
      host_write       <= 1'b0;
      host_addr        <= '0;
      host_wdata       <= '0;
      trace_read_req   <= 1'b0;
      trace_read_start <= '0;
      trace_read_count <= '0;
      pending_item     <= '0;
      stream_left      <= '0;
    end else begin
      host_req       <= 1'b0;
      trace_read_req <= 1'b0;
      if (core_state != IDLE && response_far_flush) abandon <= 1'b1;
      case (core_state)
        IDLE: if (command_valid) begin
          abandon          <= 1'b0;
          host_write       <= (command_kind == KIND_WRITE);
          host_addr        <= command_out[47:32];
          host_wdata       <= command_out[31:0];
          trace_read_start <= command_out[19:0];
          trace_read_count <= command_out[47:32];
          if (command_kind == KIND_TRACE) begin
            if (command_out[47:32] == 16'h0) begin
              pending_item <= {24'h0, STATUS_ERROR, 32'h0};
              core_state   <= PUSH_LAST;
            end else begin
              trace_read_req <= 1'b1;
              core_state     <= TRACE_WAIT;
            end
          end else begin
            host_req   <= 1'b1;
            core_state <= REGISTER;
          end
        end

        REGISTER: if (host_ack) begin
          pending_item <= {24'h0, host_error ? STATUS_ERROR : STATUS_OK, host_rdata};
          core_state   <= PUSH_LAST;
        end

        PUSH_LAST: if (response_ready || abandon) core_state <= IDLE;

        TRACE_WAIT: if (trace_read_ack) begin
          pending_item <= {24'h0, trace_read_error ? STATUS_ERROR : STATUS_OK, 32'h0};
          stream_left  <= trace_read_count;
          if (trace_read_error) core_state <= PUSH_LAST;
          else                  core_state <= PUSH_STATUS;
        end

        PUSH_STATUS: if (response_ready || abandon) core_state <= STREAM;

        STREAM: if (trace_read_valid && trace_read_ready) begin
          stream_left <= stream_left - 1'b1;
          if (stream_left == 16'h1) core_state <= IDLE;
        end

        default: core_state <= IDLE;
      endcase
    end
  end

  assign trace_read_ready = (core_state == STREAM) && (response_ready || abandon);
  assign response_in      = (core_state == STREAM) ? trace_read_record : pending_item;
  assign response_push    = !abandon && response_ready &&
                            ((core_state == PUSH_LAST) || (core_state == PUSH_STATUS) ||
                             ((core_state == STREAM) && trace_read_valid));

endmodule
