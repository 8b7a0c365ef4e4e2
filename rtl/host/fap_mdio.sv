// Clause 22 MDIO master for the PHYs on the shared MDC and MDIO lines.
module fap_mdio #(
  parameter int HALF_PERIOD = 8          // core cycles per half period of MDC, 8 gives 2.44 MHz on the prototype
) (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER PORT
  input  logic        reg_phase,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // PADS
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam logic [11:0] ADDR_COMMAND = 12'h000;
  localparam logic [11:0] ADDR_RESULT  = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [31:0] COMMAND_MASK = 32'hFFFF_07FF;

  // MDC DIVIDER
  // In silicon the master runs on the divided clock, whose every edge comes with master_phase high. On the
  // prototype it runs on the core clock and master_phase is its enable.
  logic master_clk, master_phase;

  fap_clock_div #(.DIVIDE(HALF_PERIOD)) u_divider (
    .clk, .rst_n, .divided_clk(master_clk), .phase(master_phase)
  );

  // REGISTER SIDE
  logic [31:0] command;                  // [31:16] write data, [10] write, [9:5] PHY, [4:0] register
  logic        command_toggle, taken_toggle;
  logic        master_busy;
  logic        busy;
  logic [15:0] read_data;
  logic        no_answer;
  logic        answer_ready;
  logic        result_wait;
  logic        request;

  assign busy    = (command_toggle != taken_toggle) || master_busy;
  assign reg_ack = answer_ready && reg_phase;

  // A RESULT read while a frame runs is answered when the frame has ended. A request that comes while an
  // answer is still due is ignored, so that answer keeps its data.
  assign request = reg_req && !answer_ready && !result_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command        <= '0;
      command_toggle <= 1'b0;
      answer_ready   <= 1'b0;
      result_wait    <= 1'b0;
      reg_error      <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      if (reg_ack) answer_ready <= 1'b0;

      if (request) begin
        reg_error    <= 1'b0;
        reg_rdata    <= '0;
        answer_ready <= 1'b1;
        case (reg_addr)
          ADDR_COMMAND: begin
            reg_rdata <= command;
            if (reg_write && busy) begin
              reg_error <= 1'b1;
            end else if (reg_write) begin
              command        <= reg_wdata & COMMAND_MASK;
              command_toggle <= !command_toggle;
            end
          end
          ADDR_RESULT: begin
            reg_error <= reg_write;
            reg_rdata <= {15'h0, no_answer, read_data};
            if (!reg_write && busy) begin
              answer_ready <= 1'b0;
              result_wait  <= 1'b1;
            end
          end
          ADDR_STATUS: begin
            reg_error <= reg_write;
            reg_rdata <= {15'h0, no_answer, 15'h0, busy};
          end
          default: reg_error <= 1'b1;
        endcase
      end else if (result_wait && !busy) begin
        result_wait  <= 1'b0;
        answer_ready <= 1'b1;
        reg_rdata    <= {15'h0, no_answer, read_data};
      end
    end
  end

  // MASTER
  // Frame bits 63 to 0: 32 preamble ones, start 01, op (01 write, 10 read), PHY, register, turnaround, data.
  // MDIO changes with the falling edge of MDC and is sampled at the rising edge, through a synchronizer that
  // looks two core cycles back, which still leaves 358 ns of the 410 ns period for the PHY's output delay.
  logic [63:0] frame;
  logic [5:0]  bit_index;
  logic        frame_read;
  logic        high_half;
  logic        mdio_sampled;
  logic        last_bit;

  fap_sync u_mdio_sync (.clk, .rst_n, .d(mdio_in), .q(mdio_sampled));

  assign last_bit = bit_index == 6'd63;

  always_ff @(posedge master_clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_toggle <= 1'b0;
      master_busy  <= 1'b0;
      frame        <= '0;
      bit_index    <= '0;
      frame_read   <= 1'b0;
      high_half    <= 1'b0;
      mdc          <= 1'b0;
      mdio_out     <= 1'b1;
      mdio_oe      <= 1'b0;
      read_data    <= '0;
      no_answer    <= 1'b0;
    end else if (master_phase) begin
      if (!master_busy) begin
        mdc <= 1'b0;
        if (command_toggle != taken_toggle) begin
          taken_toggle <= command_toggle;
          master_busy  <= 1'b1;
          frame_read   <= !command[10];
          frame        <= {32'hFFFF_FFFF, 2'b01, command[10] ? 2'b01 : 2'b10, command[9:5], command[4:0],
                           2'b10, command[10] ? command[31:16] : 16'h0};
          bit_index    <= '0;
          high_half    <= 1'b1;
          mdio_out     <= 1'b1;
          mdio_oe      <= 1'b1;
        end

      // rising edge, where the PHY or the master takes the bit
      end else if (high_half) begin
        mdc       <= 1'b1;
        high_half <= 1'b0;
        if (frame_read && bit_index == 6'd47) no_answer <= mdio_sampled;
        if (frame_read && bit_index >= 6'd48) read_data <= {read_data[14:0], mdio_sampled};

      // falling edge, next bit or end of frame
      end else begin
        mdc       <= 1'b0;
        high_half <= 1'b1;
        if (last_bit) begin
          master_busy <= 1'b0;
          high_half   <= 1'b0;
          mdio_oe     <= 1'b0;
          mdio_out    <= 1'b1;
        end else begin
          bit_index <= bit_index + 1'b1;
          mdio_out  <= frame[62 - bit_index];
          mdio_oe   <= !frame_read || bit_index < 6'd45;
        end
      end
    end
  end

endmodule
