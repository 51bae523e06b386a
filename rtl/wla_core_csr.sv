// Core-side registers
module wla_core_csr (
  input  logic        core_clk,
  input  logic        rst_n,

  // writes from the register file
  input  logic        cfg_phase,
  input  logic        write_ctrl,
  input  logic        write_command,
  input  logic        write_error,
  input  logic [3:0]  write_data,

  // control
  output logic        enable,
  output logic        load_start,
  output logic        seal_cmd,
  output logic        mbist_cmd,
  input  logic        mbist_start,

  // events
  input  logic [2:0]  evt_grants,
  input  logic        evt_seal,
  input  logic        evt_ack_error,
  input  logic [2:0]  evt_releases,
  input  logic [3:0]  lane_frame_error,
  input  logic [3:0]  lane_length_error,
  input  logic        mbist_failed,

  // status sources
  input  logic [39:0] tail_lsn,
  input  logic [39:0] flushed_lsn,
  input  logic [39:0] durable_lsn,
  input  logic [3:0]  open_seg_id,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,

  // register values
  output logic [11:0] status,
  output logic [3:0]  error,
  output logic [39:0] status_tail_lsn,
  output logic [39:0] status_flushed_lsn,
  output logic [39:0] status_durable_lsn,
  output logic [31:0] record_count,
  output logic [31:0] segment_count,
  output logic [31:0] ack_error_count,
  output logic [31:0] frame_error_count,
  output logic [31:0] release_count
);

  logic       phase_seen;
  logic       take;
  logic       ctrl_taken;
  logic       command_taken;
  logic       error_taken;
  logic       enable_set;
  logic       started;
  logic       in_reset;
  logic       clear;
  logic [2:0] grants;
  logic       seal;
  logic       ack_error;
  logic [2:0] releases;
  logic [3:0] frame_error;
  logic [3:0] length_error;
  logic       mbist_error;
  logic [2:0] frame_errors;
  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic [3:0] open_segment;
  logic       empty;
  logic       durable;

  // Find the first core edge of each cfg cycle
  // The register file holds a write for one cfg cycle, so it is taken only on the edge where the cfg phase is new.
  always_ff @(posedge core_clk) begin
    phase_seen <= cfg_phase;
  end

  assign take = cfg_phase ^ phase_seen;
  assign ctrl_taken = write_ctrl & take;
  assign command_taken = write_command & take;
  assign error_taken = write_error & take;

  // Keep the core enable
  // An ENABLE write during an MBIST run is dropped because the SRAMs belong to MBIST.
  assign enable_set = ctrl_taken & write_data[0] & !mbist_busy & !mbist_start;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      started <= 1'b0;
      load_start <= 1'b0;
    end else begin
      if (enable_set) begin
        enable <= 1'b1;
      end else if (ctrl_taken && !write_data[0]) begin
        enable <= 1'b0;
      end

      if (enable_set) begin
        started <= 1'b1;
      end

      load_start <= enable_set & !started;
    end
  end

  // Take commands once
  // Clears act on the taking edge, so that a read on the next cfg edge sees them.
  assign clear = command_taken & write_data[0];
  assign mbist_cmd = command_taken & write_data[1];
  assign error_clear = error_taken ? write_data : 4'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seal_cmd <= 1'b0;
    end else begin
      seal_cmd <= command_taken & write_data[2];
    end
  end

  // Register the events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grants <= '0;
      seal <= 1'b0;
      ack_error <= 1'b0;
      releases <= '0;
      frame_error <= '0;
      length_error <= '0;
      mbist_error <= 1'b0;
    end else begin
      grants <= evt_grants;
      seal <= evt_seal;
      ack_error <= evt_ack_error;
      releases <= evt_releases;
      frame_error <= lane_frame_error;
      length_error <= lane_length_error;
      mbist_error <= mbist_failed;
    end
  end

  assign frame_errors = {2'b0, frame_error[0]} + {2'b0, frame_error[1]} + {2'b0, frame_error[2]} + {2'b0, frame_error[3]};

  // Count the events
  // Events of the cycle that clears a counter are counted after the clear.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_count <= '0;
      segment_count <= '0;
      ack_error_count <= '0;
      frame_error_count <= '0;
      release_count <= '0;
    end else if (clear) begin
      record_count <= {29'b0, grants};
      segment_count <= {31'b0, seal};
      ack_error_count <= {31'b0, ack_error};
      frame_error_count <= {29'b0, frame_errors};
      release_count <= {29'b0, releases};
    end else begin
      record_count <= record_count + {29'b0, grants};
      segment_count <= segment_count + {31'b0, seal};
      ack_error_count <= ack_error_count + {31'b0, ack_error};
      frame_error_count <= frame_error_count + {29'b0, frame_errors};
      release_count <= release_count + {29'b0, releases};
    end
  end

  // Set and clear the sticky errors
  // A new event wins over a clear in the same cycle.
  assign error_set = {mbist_error, |length_error, |frame_error, ack_error};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // Register the status
  // LSNs are whole units, so their low four bits are not stored.
  logic [39:4] tail_copy;
  logic [39:4] flushed_copy;
  logic [39:4] durable_copy;

  always_ff @(posedge core_clk) begin
    in_reset <= !rst_n;
    tail_copy <= tail_lsn[39:4];
    flushed_copy <= flushed_lsn[39:4];
    durable_copy <= durable_lsn[39:4];
    open_segment <= open_seg_id;
    empty <= flushed_copy == tail_copy;
    durable <= durable_copy == tail_copy;
  end

  assign status_tail_lsn = {tail_copy, 4'd0};
  assign status_flushed_lsn = {flushed_copy, 4'd0};
  assign status_durable_lsn = {durable_copy, 4'd0};

  assign status = {open_segment, 1'b0, durable, empty, mbist_pass, mbist_done, mbist_busy, in_reset, enable};

endmodule
