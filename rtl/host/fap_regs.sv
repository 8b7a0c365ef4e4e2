// Register bus decoder and the global registers.
module fap_regs #(
  parameter int UNITS       = 23,
  parameter int PULSE_DELAY = 64         // core cycles from the write to a core or USB reset pulse
) (
  input  logic        clk,
  input  logic        rst_n,

  // host bridge, one access at a time
  input  logic        host_req,
  input  logic        host_write,
  input  logic [15:0] host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic        host_error,
  output logic [31:0] host_rdata,

  // register bus to the units
  output logic             reg_phase,
  output logic [UNITS-1:0] reg_req,
  output logic             reg_write,
  output logic [11:0]      reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [UNITS-1:0] reg_ack,
  input  logic [UNITS-1:0] reg_error,
  input  logic [31:0]      reg_rdata [UNITS],
  input  logic [UNITS-1:0] unit_in_reset,

  // host bridge requests discarded for a time-out
  input  logic        host_timeout,

  // clock and reset status and control
  output logic [13:0] soft_reset,
  input  logic [13:0] domain_in_reset,
  input  logic [1:0]  pll_locked,        // asynchronous
  input  logic [9:0]  clock_loss,
  input  logic [9:0]  loss_event,
  input  logic [7:0]  measured [10]
);

  localparam int MONITORS = 10;
  localparam logic [31:0] ID = 32'h4641_5031;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
  localparam int PULSE_BITS   = $clog2(PULSE_DELAY + 1);

  // REGISTER PHASE
  logic divided_unused;

  fap_clock_div #(.DIVIDE(4)) u_phase (.clk, .rst_n, .divided_clk(divided_unused), .phase(reg_phase));

  // ADDRESS DECODE
  logic        decode_global;
  logic        decode_unit;
  logic [4:0]  decode_index;
  logic [11:0] decode_offset;

  always_comb begin
    decode_global = 1'b0;
    decode_unit   = 1'b0;
    decode_index  = '0;
    decode_offset = host_addr[11:0];
    if (host_addr[1:0] == 2'b00) begin
      case (host_addr[15:12])
        4'h0: decode_global = 1'b1;
        4'h1, 4'h8: begin
          decode_unit   = !host_addr[11];
          decode_index  = (host_addr[15:12] == 4'h1) ? {2'b00, host_addr[10:8]} : 5'(14 + host_addr[10:8]);
          decode_offset = {4'h0, host_addr[7:0]};
        end
        4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7: begin
          decode_unit  = 1'b1;
          decode_index = 5'(host_addr[15:12] + 4'd6);
        end
        4'h9: begin
          decode_unit  = 1'b1;
          decode_index = 5'd22;
        end
        default: ;
      endcase
    end
  end

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {IDLE, ISSUE, WAIT, GLOBAL, RESPOND} state_e;

  state_e     state;
  logic       target_global;
  logic       target_unit;
  logic [4:0] unit;
  logic [15:0] waited;
  logic [15:0] timeout_phases;
  logic       timeout_now;
  logic       global_error;
  logic [31:0] global_rdata;
  logic [UNITS-1:0] owed;               // answers still due from units the decoder stopped waiting for
  logic [UNITS-1:0] late;

  assign timeout_now = reg_phase && (waited >= timeout_phases - 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      target_global <= 1'b0;
      target_unit   <= 1'b0;
      unit          <= '0;
      reg_write     <= 1'b0;
      reg_addr      <= '0;
      reg_wdata     <= '0;
      waited        <= '0;
      host_ack      <= 1'b0;
      host_error    <= 1'b0;
      host_rdata    <= '0;
    end else begin
      host_ack <= 1'b0;
      case (state)
        IDLE: if (host_req) begin
          target_global <= decode_global;
          target_unit   <= decode_unit;
          unit          <= decode_index;
          reg_write     <= host_write;
          reg_addr      <= decode_offset;
          reg_wdata     <= host_wdata;
          waited        <= '0;
          state         <= ISSUE;
        end

        // An access to a unit that still owes a late answer is held back until that answer has come, so that
        // the unit's next acknowledge belongs to this access. The wait counts against the time-out.
        ISSUE: if (reg_phase) begin
          if (target_global) begin
            state <= GLOBAL;
          end else if (!target_unit || unit_in_reset[unit] || (owed[unit] && timeout_now)) begin
            host_error <= 1'b1;
            host_rdata <= '0;
            state      <= RESPOND;
          end else if (owed[unit]) begin
            waited <= waited + 1'b1;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (reg_ack[unit]) begin
            host_error <= reg_error[unit];
            host_rdata <= reg_error[unit] ? 32'h0 : reg_rdata[unit];
            state      <= RESPOND;
          end else if (unit_in_reset[unit] || timeout_now) begin
            host_error <= 1'b1;
            host_rdata <= '0;
            state      <= RESPOND;
          end else if (reg_phase) begin
            waited <= waited + 1'b1;
          end
        end

        GLOBAL: begin
          host_error <= global_error;
          host_rdata <= global_error ? 32'h0 : global_rdata;
          state      <= RESPOND;
        end

        RESPOND: begin
          host_ack <= 1'b1;
          state    <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_request
    assign reg_req[u] = (state == ISSUE) && reg_phase && target_unit && (unit == 5'(u)) && !unit_in_reset[u] &&
                        !owed[u];
  end

  // LATE ANSWERS
  // Every unit answers each request once, also when it is in reset or answers after the time-out, so a unit
  // is owed exactly one answer after the decoder gives up on it.
  logic give_up;

  assign give_up = (state == WAIT) && !reg_ack[unit] && (unit_in_reset[unit] || timeout_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= '0;
      late <= '0;
    end else begin
      owed <= (owed & ~reg_ack) | (give_up ? UNITS'(1) << unit : '0);
      late <= reg_ack & owed;
    end
  end

  // GLOBAL REGISTERS
  logic        global_write;
  logic [31:0] scratch;
  logic [12:1] reset_level;
  logic        core_pending, usb_pending;
  logic [PULSE_BITS-1:0] pulse_wait;
  logic        pulse_now;
  logic [1:0]  locked_at_core;
  logic [31:0] loss_count [MONITORS];
  logic [MONITORS-1:0] loss_clear;
  logic [31:0] late_answers, host_timeouts;
  logic        timeout_write;

  fap_sync #(.WIDTH(2)) u_lock_sync (.clk, .rst_n, .d(pll_locked), .q(locked_at_core));

  assign global_write = (state == GLOBAL) && reg_write;

  always_comb begin
    global_rdata = '0;
    global_error = 1'b0;
    casez (reg_addr)
      12'h000: begin global_rdata = ID;                                  global_error = reg_write; end
      12'h004:       global_rdata = scratch;
      12'h008:       global_rdata = {18'h0, usb_pending, reset_level, core_pending};
      12'h00C: begin global_rdata = {30'h0, locked_at_core};             global_error = reg_write; end
      12'h010: begin global_rdata = {18'h0, domain_in_reset};            global_error = reg_write; end
      12'h014: begin global_rdata = {22'h0, clock_loss};                 global_error = reg_write; end
      12'h018: begin global_rdata = {16'h0, timeout_phases};             global_error = reg_write && reg_wdata[15:0] == '0; end
      12'h01C:       global_rdata = late_answers;
      12'h020:       global_rdata = host_timeouts;
      12'b0000_01??_??00: begin
        if (reg_addr[5:2] < 4'(MONITORS)) global_rdata = loss_count[reg_addr[5:2]];
        else                              global_error = 1'b1;
      end
      12'b0000_10??_??00: begin
        if (reg_addr[5:2] < 4'(MONITORS)) global_rdata = {24'h0, measured[reg_addr[5:2]]};
        else                              global_error = 1'b1;
        global_error = global_error || reg_write;
      end
      default: global_error = 1'b1;
    endcase
  end

  // Core and USB resets are pulses sent a while after the write, so the response can leave first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch      <= '0;
      reset_level  <= '0;
      core_pending <= 1'b0;
      usb_pending  <= 1'b0;
      pulse_wait   <= '0;
      timeout_phases <= TIMEOUT_RESET;
    end else begin
      if (global_write && reg_addr == 12'h004) scratch <= reg_wdata;
      if (timeout_write) timeout_phases <= reg_wdata[15:0];
      if (global_write && reg_addr == 12'h008) begin
        reset_level  <= reg_wdata[12:1];
        core_pending <= core_pending || reg_wdata[0];
        usb_pending  <= usb_pending || reg_wdata[13];
      end else if (pulse_now) begin
        core_pending <= 1'b0;
        usb_pending  <= 1'b0;
      end
      if (!(core_pending || usb_pending)) pulse_wait <= '0;
      else if (!pulse_now)               pulse_wait <= pulse_wait + 1'b1;
    end
  end

  assign timeout_write = global_write && !global_error && reg_addr == 12'h018;

  assign pulse_now  = (core_pending || usb_pending) && (pulse_wait == PULSE_BITS'(PULSE_DELAY));
  assign soft_reset = {usb_pending && pulse_now, reset_level, core_pending && pulse_now};

  for (genvar m = 0; m < MONITORS; m++) begin : g_loss
    assign loss_clear[m] = global_write && (reg_addr == 12'h040 + 12'(4 * m));
    fap_counter u_loss (.clk, .rst_n, .event_in(loss_event[m]), .clear(loss_clear[m]), .value(loss_count[m]));
  end


  // HOST COUNTERS
  fap_sum_counter #(.AMOUNT_WIDTH(5)) u_late (
    .clk, .rst_n, .event_in(|late), .amount(5'($countones(late))), .clear(global_write && reg_addr == 12'h01C),
    .value(late_answers)
  );

  fap_counter u_host_timeouts (
    .clk, .rst_n, .event_in(host_timeout), .clear(global_write && reg_addr == 12'h020), .value(host_timeouts)
  );

endmodule
