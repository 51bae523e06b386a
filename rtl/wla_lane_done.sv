// Lane record done tracking
module wla_lane_done (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        sent_valid,
  input  logic [1:0]  sent_lane,
  input  logic [3:0]  sent_mask,
  input  logic        sent_last,
  input  logic [15:0] written,

  output logic        res_done
);

  import wla_pkg::*;

  // Counts are compared modulo 2^COUNT_W. Written counts may run ahead of the
  // oldest snapshot by the units of every younger undone record, up to 32 per
  // destination and position each, so the window must hold all of them.
  localparam int COUNT_W = $clog2(UNDONE_RECORDS * MAX_RECORD_UNITS / 16) + 1;
  localparam int PTR_W = $clog2(UNDONE_RECORDS);
  localparam int SNAP_W = 16 * COUNT_W;

  logic [15:0][COUNT_W-1:0]   sent_count;
  logic [15:0][COUNT_W-1:0]   sent_next;
  logic [15:0][COUNT_W-1:0]   written_count;

  logic [UNDONE_RECORDS-1:0]  snapshot_clk;
  logic [SNAP_W-1:0]          snapshot [UNDONE_RECORDS];
  logic [PTR_W-1:0]           write_pointer;
  logic [PTR_W:0]             count;
  logic                       push;
  logic                       pop;
  logic                       first_reached;
  logic                       second_reached;

  // Every written count at or after its snapshot
  function automatic logic reached(input logic [SNAP_W-1:0] target, input logic [15:0][COUNT_W-1:0] actual);
    logic             result;
    logic [COUNT_W-1:0] difference;
    result = 1'b1;
    for (int i = 0; i < 16; i++) begin
      difference = actual[i] - target[COUNT_W*i +: COUNT_W];
      result = result && !difference[COUNT_W-1];
    end
    return result;
  endfunction

  // Count units sent and written per destination and position
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sent_next[i] = sent_count[i] + COUNT_W'(sent_valid && sent_lane == 2'(i / 4) && sent_mask[i % 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= '0;
      written_count <= '0;
    end else begin
      sent_count <= sent_next;
      for (int i = 0; i < 16; i++) begin
        written_count[i] <= written_count[i] + COUNT_W'(written[i]);
      end
    end
  end

  // Snapshot the sent counts at the last unit of a record
  assign push = sent_valid && sent_last;

  for (genvar e = 0; e < UNDONE_RECORDS; e++) begin : g_snapshot
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == PTR_W'(e)),
      .test_en   (test_en),
      .gated_clk (snapshot_clk[e])
    );

    logic [SNAP_W-1:0] value;

    always_ff @(posedge snapshot_clk[e]) begin
      value <= sent_next;
    end

    assign snapshot[e] = value;
  end

  // Select the snapshots of the two oldest records
  // The selection is registered a cycle ahead of the compare, from the
  // pointers of the next cycle, so the 16-way select and the compare sit in
  // separate cycles. A snapshot written in this cycle is not yet readable,
  // so the entry counts exclude this cycle's push. Counts only grow, so a
  // compare against a snapshot taken one cycle earlier is safe.
  logic [SNAP_W-1:0] first_target;
  logic [SNAP_W-1:0] second_target;
  logic              first_valid;
  logic              second_valid;

  assign pop = res_done ? second_reached : first_reached;

  // The read pointer is kept one-hot, in one copy for each slice of the
  // targets, so that a select bit drives the muxes of its own slice only.
  // A binary pointer over all 176 bits took five levels of buffers and
  // missed setup at SS. The copies are kept apart in synthesis.
  localparam int SLICES = 8;
  localparam int SLICE_W = SNAP_W / SLICES;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    (* keep *) logic [UNDONE_RECORDS-1:0] read_select;
    logic [SLICE_W-1:0] at_read;
    logic [SLICE_W-1:0] at_next;
    logic [SLICE_W-1:0] at_after;

    // Take the slice of the oldest three snapshots
    always_comb begin
      at_read = '0;
      at_next = '0;
      at_after = '0;
      for (int e = 0; e < UNDONE_RECORDS; e++) begin
        at_read = at_read | ({SLICE_W{read_select[e]}} & snapshot[e][SLICE_W*s +: SLICE_W]);
        at_next = at_next | ({SLICE_W{read_select[(e + UNDONE_RECORDS - 1) % UNDONE_RECORDS]}} & snapshot[e][SLICE_W*s +: SLICE_W]);
        at_after = at_after | ({SLICE_W{read_select[(e + UNDONE_RECORDS - 2) % UNDONE_RECORDS]}} & snapshot[e][SLICE_W*s +: SLICE_W]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select <= UNDONE_RECORDS'(1);
      end else if (pop) begin
        read_select <= {read_select[UNDONE_RECORDS-2:0], read_select[UNDONE_RECORDS-1]};
      end
    end

    always_ff @(posedge clk) begin
      first_target[SLICE_W*s +: SLICE_W] <= pop ? at_next : at_read;
      second_target[SLICE_W*s +: SLICE_W] <= pop ? at_after : at_next;
    end
  end

  // Check the two oldest records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      count <= '0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      first_reached <= 1'b0;
      second_reached <= 1'b0;
      res_done <= 1'b0;
    end else begin
      write_pointer <= write_pointer + PTR_W'(push);
      count <= count + (PTR_W+1)'(push) - (PTR_W+1)'(pop);
      first_valid <= count > (PTR_W+1)'(pop);
      second_valid <= count > (PTR_W+1)'(pop) + (PTR_W+1)'(1);
      first_reached <= first_valid && reached(first_target, written_count);
      second_reached <= second_valid && reached(second_target, written_count);
      res_done <= pop;
    end
  end

endmodule
