// Lane record framer
module wla_lane_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [15:0]  head_keep,
  input  logic         head_last,
  output logic         head_pop,

  input  logic         grant_valid,
  input  logic [39:0]  grant_lsn,

  input  logic         unit_credit,
  output logic         unit_issue,

  output logic         unit_valid,
  output logic [127:0] unit_data,
  output logic [12:0]  unit_address,
  output logic         unit_last,
  output logic         res_frame_error
);

  import wla_pkg::*;

  localparam int GRANTS = UNDONE_RECORDS;
  localparam int GRANT_PTR_W = $clog2(GRANTS);

  typedef enum logic [1:0] {
    HEADER,
    PAYLOAD,
    TRAILER,
    DROP
  } state_t;

  state_t                 state;
  logic [8:0]             remaining;
  logic                   stream_ended;
  logic                   frame_error;
  logic [15:0]            pad_mask;
  logic [12:0]            address;
  logic [12:0]            unit_address_next;

  logic [GRANTS-1:0]      grant_clk;
  logic [39:0]            grant_entry [GRANTS];
  logic [GRANT_PTR_W-1:0] grant_write;
  logic [GRANT_PTR_W-1:0] grant_read;
  logic [GRANT_PTR_W:0]   grant_count;
  logic                   grant_stored;
  logic                   grant_ready;
  logic [39:0]            start_lsn;
  logic                   grant_push;
  logic                   grant_pop;

  logic [12:0]            length;
  logic [7:0]             record_type;
  logic [23:0]            tag;
  logic                   commit;
  logic [8:0]             payload_units;
  logic [127:0]           header;
  logic                   last_unit;
  logic [15:0]            byte_keep;
  logic [127:0]           payload;

  logic                   header_issue;
  logic                   payload_issue;
  logic                   trailer_issue;

  logic                   frame_valid;
  logic                   frame_header;
  logic                   frame_trailer;
  logic                   frame_error_bit;
  logic [127:0]           frame_data;
  logic [12:0]            frame_address;

  logic                   stage_valid;
  logic                   stage_trailer;
  logic                   stage_error;
  logic [127:0]           stage_data;
  logic [12:0]            stage_address;
  logic [31:0]            crc;

  // Queue the grant LSNs, bypassed while empty
  assign grant_stored = grant_count != 0;
  assign grant_ready = grant_stored || grant_valid;
  assign start_lsn = grant_stored ? grant_entry[grant_read] : grant_lsn;
  assign grant_push = grant_valid && (grant_stored || !header_issue);
  assign grant_pop = header_issue && grant_stored;

  for (genvar e = 0; e < GRANTS; e++) begin : g_grant
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (grant_push && grant_write == GRANT_PTR_W'(e)),
      .test_en   (test_en),
      .gated_clk (grant_clk[e])
    );

    logic [39:0] value;

    always_ff @(posedge grant_clk[e]) begin
      value <= grant_lsn;
    end

    assign grant_entry[e] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_write <= '0;
      grant_read <= '0;
      grant_count <= '0;
    end else begin
      grant_write <= grant_write + GRANT_PTR_W'(grant_push);
      grant_read <= grant_read + GRANT_PTR_W'(grant_pop);
      grant_count <= grant_count + (GRANT_PTR_W+1)'(grant_push) - (GRANT_PTR_W+1)'(grant_pop);
    end
  end

  // Unpack the descriptor entry
  assign length = head_data[12:0];
  assign record_type = head_data[23:16];
  assign tag = head_data[47:24];
  assign commit = head_data[48];
  assign payload_units = head_data[57:49];

  // Build the header
  assign header = {39'b0, commit, tag, 3'b000, length, record_type, start_lsn};

  // Mask kept bytes and pad the last unit
  assign last_unit = remaining == 9'd1;
  assign byte_keep = stream_ended ? 16'h0000 : head_keep & (last_unit ? pad_mask : 16'hFFFF);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      payload[8*j +: 8] = head_data[8*j +: 8] & {8{byte_keep[j]}};
    end
  end

  // Choose what to issue
  assign header_issue = state == HEADER && unit_credit && head_valid && grant_ready;
  assign payload_issue = state == PAYLOAD && unit_credit && (stream_ended || head_valid);
  assign trailer_issue = state == TRAILER && unit_credit;
  assign unit_issue = header_issue || payload_issue || trailer_issue;
  assign head_pop = header_issue
                 || (payload_issue && !stream_ended)
                 || (state == DROP && head_valid);

  // Track the record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HEADER;
      res_frame_error <= 1'b0;
    end else begin
      res_frame_error <= trailer_issue && frame_error;
      case (state)
        HEADER: begin
          if (header_issue && payload_units != 0) begin
            state <= PAYLOAD;
          end else if (header_issue) begin
            state <= TRAILER;
          end
        end
        PAYLOAD: begin
          if (payload_issue && last_unit) begin
            state <= TRAILER;
          end
        end
        TRAILER: begin
          if (trailer_issue && stream_ended) begin
            state <= HEADER;
          end else if (trailer_issue) begin
            state <= DROP;
          end
        end
        default: begin
          if (head_valid && head_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // A record whose tlast disagrees with its length is marked in the trailer
  always_ff @(posedge clk) begin
    if (header_issue) begin
      remaining <= payload_units;
      stream_ended <= head_last;
      frame_error <= head_last != (payload_units == 0);
      pad_mask <= length[3:0] == 0 ? 16'hFFFF : 16'((17'h1 << length[3:0]) - 17'h1);
    end else if (payload_issue) begin
      remaining <= remaining - 9'd1;
      if (!stream_ended) begin
        stream_ended <= head_last;
        frame_error <= frame_error || (head_last != last_unit);
      end
    end
  end

  // Address the unit
  assign unit_address_next = state == HEADER ? start_lsn[16:4] : address + 13'd1;

  always_ff @(posedge clk) begin
    if (unit_issue) begin
      address <= unit_address_next;
    end
  end

  // Framer output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= unit_issue;
    end
  end

  always_ff @(posedge clk) begin
    frame_header <= state == HEADER;
    frame_trailer <= state == TRAILER;
    frame_error_bit <= frame_error;
    frame_data <= state == HEADER ? header : payload;
    frame_address <= unit_address_next;
  end

  // Run the CRC beside the units
  wla_crc32c u_crc (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (frame_valid && !frame_trailer),
    .in_first (frame_header),
    .in_data  (frame_data),
    .crc      (crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      unit_valid <= 1'b0;
    end else begin
      stage_valid <= frame_valid;
      unit_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_trailer <= frame_trailer;
    stage_error <= frame_error_bit;
    stage_data <= frame_data;
    stage_address <= frame_address;
  end

  // Put the final CRC into the trailer
  always_ff @(posedge clk) begin
    unit_last <= stage_trailer;
    unit_data <= stage_trailer ? {95'b0, stage_error, ~crc} : stage_data;
    unit_address <= stage_address;
  end

endmodule
