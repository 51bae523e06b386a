// MBIST controller
module wla_mbist (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [4:0]  copy_rst_n,

  // start
  input  logic        enable,
  input  logic        command_start,
  input  logic        tap_start,
  input  logic        reserve_idle,
  input  logic        log_durable,
  output logic        start,

  // lane broadcast, one registered copy for each lane
  output logic [3:0]  lane_mbist_en,
  output logic [3:0]  lane_mbist_ce,
  output logic [3:0]  lane_mbist_we,
  output logic [31:0] lane_mbist_addr,
  output logic [3:0]  lane_mbist_wdata,
  output logic [3:0]  lane_mbist_cmp,
  output logic [3:0]  lane_mbist_exp,
  output logic [3:0]  lane_mbist_clear,
  input  logic [31:0] lane_mbist_fail,

  // commit FIFO copy
  output logic        control_mbist_en,
  output logic        control_mbist_ce,
  output logic        control_mbist_we,
  output logic [7:0]  control_mbist_addr,
  output logic        control_mbist_wdata,
  output logic        control_mbist_cmp,
  output logic        control_mbist_exp,
  output logic        control_mbist_clear,
  input  logic [3:0]  control_mbist_fail,

  // result
  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic [35:0] fail,
  output logic        failed
);

  // The last read reaches the fail flags of a lane within 8 cycles, so 16 leaves margin for the lane pipelines.
  localparam int DRAIN_CYCLES = 16;

  // The last request that a lane can send after the enable falls is in the
  // reservation's input register 5 cycles after the fall, and both idle
  // flags show it 2 cycles later. The start waits 12 cycles, 5 more.
  localparam int QUIET_CYCLES = 12;

  // March C- elements
  localparam logic [2:0] ELEMENT_UP_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_UP_R0 = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN
  } mbist_state_t;

  mbist_state_t state;
  logic [2:0]   element;
  logic         second;
  logic [7:0]   address;
  logic [4:0]   drain_count;
  logic         two_operations;
  logic         descending;
  logic         read_operation;
  logic         last_operation;
  logic         op_en;
  logic         op_ce;
  logic         op_we;
  logic [7:0]   op_addr;
  logic         op_wdata;
  logic         op_cmp;
  logic         op_exp;
  logic         op_clear;
  logic [31:0]  lane_fail;
  logic [3:0]   control_fail;
  logic [35:0]  collected_fail;
  logic [3:0]   quiet_count;
  logic         quiet;
  logic         reserve_idle_seen;

  // Count the cycles since the core was disabled
  // A core reset clears the lanes as well, so the count starts full.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      quiet_count <= 4'(QUIET_CYCLES);
    end else if (enable) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  assign quiet = quiet_count == 4'(QUIET_CYCLES);

  // Register the reservation's flag at this end of the strip
  // It then lags the centre by two cycles, as STATUS.DURABLE does, so that
  // both flags describe one cycle. A grant pops its queue in the edge that
  // moves the tail, and flags of two different cycles could both miss it.
  always_ff @(posedge core_clk) begin
    reserve_idle_seen <= reserve_idle;
  end

  // Start only while the core is disabled and holds no record, segment or tag
  assign start = (command_start | tap_start) & !enable & !busy & quiet & reserve_idle_seen & log_durable;

  // Decode the element
  assign two_operations = element != ELEMENT_UP_W0 && element != ELEMENT_UP_R0;
  assign descending = element == ELEMENT_DOWN_R0_W1 || element == ELEMENT_DOWN_R1_W0;
  assign read_operation = element != ELEMENT_UP_W0 && !second;
  assign last_operation = !two_operations || second;

  // Step through the march
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= RUN;
        end
        RUN: begin
          if (last_operation && address == 8'hFF && element == ELEMENT_UP_R0) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (drain_count == DRAIN_CYCLES[4:0] - 5'd1) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == CLEAR) begin
      element <= ELEMENT_UP_W0;
      second <= 1'b0;
      address <= '0;
    end else if (state == RUN) begin
      if (last_operation) begin
        second <= 1'b0;
        address <= address + 8'd1;
        if (address == 8'hFF) begin
          element <= element + 3'd1;
        end
      end else begin
        second <= 1'b1;
      end
    end

    if (state == RUN) begin
      drain_count <= '0;
    end else begin
      drain_count <= drain_count + 5'd1;
    end
  end

  // Register the operation
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      op_en <= 1'b0;
      op_ce <= 1'b0;
      op_we <= 1'b0;
      op_cmp <= 1'b0;
      op_clear <= 1'b0;
    end else begin
      op_en <= state != IDLE;
      op_ce <= state == RUN;
      op_we <= state == RUN && !read_operation;
      op_cmp <= state == RUN && read_operation;
      op_clear <= state == CLEAR;
    end
  end

  always_ff @(posedge core_clk) begin
    op_addr <= descending ? ~address : address;
    op_wdata <= element == ELEMENT_UP_R0_W1 || element == ELEMENT_DOWN_R0_W1;
    op_exp <= element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R1_W0;
  end

  // Copy the operation below each lane and beside the commit FIFO
  // Each copy takes the reset register that stands beside it.
  for (genvar copy = 0; copy < 5; copy++) begin : g_copy
    logic [4:0] control;
    logic [9:0] operand;

    wla_copy #(
      .WIDTH (5),
      .RESET (1'b1)
    ) u_control (
      .clk   (core_clk),
      .rst_n (copy_rst_n[copy]),
      .d     ({op_en, op_ce, op_we, op_cmp, op_clear}),
      .q     (control)
    );

    wla_copy #(
      .WIDTH (10)
    ) u_operand (
      .clk   (core_clk),
      .rst_n (rst_n),
      .d     ({op_addr, op_wdata, op_exp}),
      .q     (operand)
    );

    if (copy < 4) begin : g_lane
      assign {lane_mbist_en[copy], lane_mbist_ce[copy], lane_mbist_we[copy], lane_mbist_cmp[copy], lane_mbist_clear[copy]} = control;
      assign {lane_mbist_addr[8*copy +: 8], lane_mbist_wdata[copy], lane_mbist_exp[copy]} = operand;
    end else begin : g_control
      assign {control_mbist_en, control_mbist_ce, control_mbist_we, control_mbist_cmp, control_mbist_clear} = control;
      assign {control_mbist_addr, control_mbist_wdata, control_mbist_exp} = operand;
    end
  end

  // Register the fail flags on their way back
  always_ff @(posedge core_clk) begin
    lane_fail <= lane_mbist_fail;
    control_fail <= control_mbist_fail;
  end

  // Collect the result after the drain
  assign collected_fail = {control_fail, lane_fail};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
      failed <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
      failed <= 1'b0;
    end else if (state == DRAIN && drain_count == DRAIN_CYCLES[4:0] - 5'd1) begin
      busy <= 1'b0;
      done <= 1'b1;
      pass <= collected_fail == '0;
      fail <= collected_fail;
      failed <= collected_fail != '0;
    end else begin
      failed <= 1'b0;
    end
  end

endmodule
