// Lane ingress FIFO and requests
module wla_lane_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         enable,

  input  logic         beat_offered,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_last,
  input  logic [23:0]  beat_tag,
  input  logic         beat_commit,
  output logic         rec_tready,

  output logic         res_req_valid,
  output logic [9:0]   res_req_units,
  output logic         res_req_commit,
  output logic [23:0]  res_req_tag,
  output logic         res_length_error,
  input  logic         grant,
  input  logic         done,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [15:0]  head_keep,
  output logic         head_last,
  input  logic         head_pop
);

  import wla_pkg::*;

  localparam int DEPTH = 8;
  localparam int ENTRY_W = 128 + 16 + 1;
  localparam int PENDING_W = $clog2(REQ_OUTSTANDING + 1);
  localparam int UNDONE_W = $clog2(UNDONE_RECORDS + 1);
  localparam logic [12:0] LENGTH_LIMIT = 13'(MAX_PAYLOAD_BYTES);

  logic                 ready_sent;
  logic                 descriptor_possible;
  logic                 at_boundary;
  logic                 beat;
  logic                 descriptor;
  logic                 boundary_next;
  logic                 descriptor_next;
  logic                 descriptor_on_pins;

  logic                 length_cut;
  logic [12:0]          length;
  logic [8:0]           payload_units;
  logic [127:0]         write_data;

  logic [DEPTH-1:0]     entry_clk;
  logic [ENTRY_W-1:0]   entry [DEPTH];
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [3:0]           count;
  logic [4:0]           space_used;
  logic                 space_ok;

  logic [PENDING_W-1:0] pending;
  logic [UNDONE_W-1:0]  undone;
  logic [PENDING_W+1:0] pending_sum;
  logic [UNDONE_W+1:0]  undone_sum;
  logic                 request_ok;

  // Accepted beat and its kind
  assign beat = beat_offered && ready_sent;
  assign descriptor = beat && at_boundary;
  assign boundary_next = beat ? beat_last : at_boundary;

  // Cut the length and count its units
  assign length_cut = beat_data[12:0] > LENGTH_LIMIT;
  assign length = length_cut ? LENGTH_LIMIT : beat_data[12:0];
  assign payload_units = 9'((length + 13'd15) >> 4);

  // Put the tag, commit and unit count into the descriptor entry
  assign write_data = descriptor ? {beat_data[127:58], payload_units, beat_commit, beat_tag, beat_data[23:13], length}
                                 : beat_data;

  // Store entries behind their own clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat && write_pointer == 3'(e)),
      .test_en   (test_en),
      .gated_clk (entry_clk[e])
    );

    logic [ENTRY_W-1:0] value;

    always_ff @(posedge entry_clk[e]) begin
      value <= {beat_last, beat_keep, write_data};
    end

    assign entry[e] = value;
  end

  // Read the head
  assign head_valid = count != 0;
  assign {head_last, head_keep, head_data} = entry[read_pointer];

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(beat);
      read_pointer <= read_pointer + 3'(head_pop);
      count <= count + 4'(beat) - 4'(head_pop);
    end
  end

  // Count requests not granted and records not done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      undone <= '0;
    end else begin
      pending <= pending + PENDING_W'(descriptor) - PENDING_W'(grant);
      undone <= undone + UNDONE_W'(descriptor) - UNDONE_W'(done);
    end
  end

  // Issue the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_req_valid <= 1'b0;
      res_length_error <= 1'b0;
    end else begin
      res_req_valid <= descriptor;
      res_length_error <= descriptor && length_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor) begin
      res_req_units <= 10'(payload_units) + 10'd2;
      res_req_commit <= beat_commit;
      res_req_tag <= beat_tag;
    end
  end

  // Decide the ready for the next cycle
  // The pins are registered before use, so the beat now on the pins is
  // unknown here. Space and request limits assume it is taken and that it
  // may be a descriptor whenever the ready is high.
  assign descriptor_on_pins = rec_tready && descriptor_possible;
  assign descriptor_next = rec_tready || boundary_next;
  assign space_used = 5'(count) + 5'(beat) + 5'(rec_tready);
  assign space_ok = space_used <= 5'(DEPTH - 1);
  assign pending_sum = (PENDING_W+2)'(pending) + (PENDING_W+2)'(descriptor) + (PENDING_W+2)'(descriptor_on_pins);
  assign undone_sum = (UNDONE_W+2)'(undone) + (UNDONE_W+2)'(descriptor) + (UNDONE_W+2)'(descriptor_on_pins);
  assign request_ok = enable
                   && pending_sum < (PENDING_W+2)'(REQ_OUTSTANDING)
                   && undone_sum < (UNDONE_W+2)'(UNDONE_RECORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_tready <= 1'b0;
      ready_sent <= 1'b0;
      descriptor_possible <= 1'b1;
      at_boundary <= 1'b1;
    end else begin
      rec_tready <= space_ok && (!descriptor_next || request_ok);
      ready_sent <= rec_tready;
      descriptor_possible <= descriptor_next;
      at_boundary <= boundary_next;
    end
  end

endmodule
