// Lane boundary check
module wla_lane_check (
  input logic         core_clk,
  input logic         rst_sync_n,
  input logic         res_req_valid,
  input logic [9:0]   res_req_units,
  input logic         res_gnt_valid,
  input logic [39:0]  res_gnt_lsn,
  input logic         res_done,
  input logic         xbo_valid,
  input logic         xbo_ready,
  input logic [1:0]   xbo_lane,
  input logic         xbo_bank,
  input logic [7:0]   xbo_row,
  input logic [3:0]   xbo_mask,
  input logic [15:0]  xbo_ack
);

  // Bound on res_done after the acknowledgment of the record's last unit
  localparam int DONE_LATENCY = 4;

  // Record granted to this lane
  class wla_granted;
    logic [39:0] lsn;
    int units;
    int sent;
    int pending;
    int unsigned last_ack;
    bit late;
  endclass

  int unsigned cycle = 0;
  bit started = 0;
  bit ready_seen = 0;
  int request_q[$];
  wla_granted granted_q[$];
  wla_granted ack_q[16][$];
  int send_index;
  bit held_valid;
  logic [1:0] held_lane;
  logic held_bank;
  logic [7:0] held_row;
  logic [3:0] held_mask;
  bit done_seen;
  int unsigned last_done;
  int latency_max = 0;

  // Report a mismatch
  function automatic void fail(input string message);
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // Forget every record at a reset
  function automatic void clear();
    request_q.delete();
    granted_q.delete();
    for (int k = 0; k < 16; k++) begin
      ack_q[k].delete();
    end
    send_index = 0;
    held_valid = 0;
    done_seen = 0;
    last_done = 0;
  endfunction

  // Attribute one unit of a taken transfer to its record
  function automatic void unit_sent(input int position);
    wla_granted record;
    logic [39:0] lsn;
    while (send_index < granted_q.size() && granted_q[send_index].sent == granted_q[send_index].units) begin
      send_index++;
    end
    if (send_index >= granted_q.size()) begin
      fail($sformatf("unit sent to lane %0d position %0d with no granted record left to send", xbo_lane, position));
      return;
    end
    record = granted_q[send_index];
    lsn = record.lsn + 40'(16 * record.sent);
    if (lsn[5:4] != 2'(position) || xbo_lane != lsn[7:6] || xbo_bank != lsn[8] || xbo_row != lsn[16:9]) begin
      fail($sformatf("unit %0d of the record at %h sent to lane %0d bank %0d row %0d position %0d", record.sent, record.lsn, xbo_lane, xbo_bank, xbo_row, position));
    end
    record.sent++;
    ack_q[4 * int'(xbo_lane) + position].push_back(record);
  endfunction

  always @(posedge core_clk) begin : follow
    wla_granted record;
    int latency;
    bit taken;
    cycle++;

    // Start at the first reset
    if (rst_sync_n === 1'b0) started = 1;
    taken = xbo_valid && ready_seen;
    ready_seen = xbo_ready;
    if (!started || rst_sync_n !== 1'b1) begin
      clear();
    end else begin

      // Take grants, then requests
      if (res_gnt_valid) begin
        if (request_q.size() == 0) begin
          fail($sformatf("grant at %h with no request waiting", res_gnt_lsn));
        end else begin
          record = new();
          record.lsn = res_gnt_lsn;
          record.units = request_q.pop_front();
          record.sent = 0;
          record.pending = record.units;
          record.late = 0;
          granted_q.push_back(record);
          if (granted_q.size() > 16) fail($sformatf("%0d records granted and not done", granted_q.size()));
        end
      end
      if (res_req_valid) begin
        if (res_req_units < 10'd2 || res_req_units > 10'd512) fail($sformatf("request of %0d units", res_req_units));
        request_q.push_back(int'(res_req_units));
        if (request_q.size() > 6) fail($sformatf("%0d requests without a grant", request_q.size()));
      end

      // Take acknowledgments in sending order for each destination and position
      for (int k = 0; k < 16; k++) begin
        if (xbo_ack[k]) begin
          if (ack_q[k].size() == 0) begin
            fail($sformatf("acknowledgment from lane %0d position %0d with no unit outstanding", k / 4, k % 4));
          end else begin
            record = ack_q[k].pop_front();
            record.pending--;
            if (record.pending == 0) record.last_ack = cycle;
          end
        end
      end

      // Check held transfers and attribute the units taken
      if (held_valid && (!xbo_valid || xbo_lane != held_lane || xbo_bank != held_bank || xbo_row != held_row || xbo_mask != held_mask)) begin
        fail("transfer changed before it was taken");
      end
      held_valid = xbo_valid && !taken;
      held_lane = xbo_lane;
      held_bank = xbo_bank;
      held_row = xbo_row;
      held_mask = xbo_mask;
      if (taken) begin
        if (!(xbo_mask inside {4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0110, 4'b1100})) fail($sformatf("transfer mask %b", xbo_mask));
        for (int position = 0; position < 4; position++) begin
          if (xbo_mask[position]) unit_sent(position);
        end
      end

      // Check done pulses against the oldest record
      // A pulse may follow the previous one in the next cycle however late
      // its own last acknowledgment came, because pulses keep grant order.
      if (res_done) begin
        if (granted_q.size() == 0) begin
          fail("res_done with no record granted");
        end else begin
          record = granted_q.pop_front();
          if (send_index > 0) send_index--;
          if (record.pending > 0) begin
            fail($sformatf("res_done for the record at %h with %0d of %0d units not acknowledged", record.lsn, record.pending, record.units));
          end else if (!done_seen || cycle != last_done + 1) begin
            latency = int'(cycle - record.last_ack);
            if (latency > DONE_LATENCY) fail($sformatf("res_done for the record at %h %0d cycles after its last acknowledgment", record.lsn, latency));
            if (latency > latency_max) begin
              latency_max = latency;
              $display("[%0d] lane check: res_done %0d cycles after the last acknowledgment", cycle, latency);
            end
          end
        end
        done_seen = 1;
        last_done = cycle;
      end else if (granted_q.size() > 0) begin
        record = granted_q[0];
        if (record.pending == 0 && !record.late && int'(cycle - record.last_ack) >= DONE_LATENCY) begin
          fail($sformatf("no res_done for the record at %h within %0d cycles of its last acknowledgment", record.lsn, DONE_LATENCY));
          record.late = 1;
        end
      end
    end
  end

endmodule
