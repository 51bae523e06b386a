// Crossbar source holding buffer
module wla_xbar_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_lane,
  input  logic         in_bank,
  input  logic [7:0]   in_row,
  input  logic [3:0]   in_mask,
  input  logic [255:0] in_data,
  output logic         request_valid,
  output logic [1:0]   request_lane,
  output logic [3:0]   request_mask,
  input  logic         grant,
  output logic         bus_bank,
  output logic [7:0]   bus_row,
  output logic [255:0] bus_data
);

  logic [1:0]   entry_lane [2];
  logic         entry_bank [2];
  logic [7:0]   entry_row [2];
  logic [3:0]   entry_mask [2];
  logic [255:0] entry_data [2];
  logic [1:0]   waiting;
  logic [1:0]   waiting_next;
  logic         write_pointer;
  logic         head_pointer;
  logic         send_pointer;
  logic         take;
  logic [1:0]   entry_clock;
  logic         odd_first;
  logic [255:0] in_units;

  assign take = in_valid && in_ready;

  // Put the even-position unit in the low half. The destination then picks
  // each position from one half of four buses instead of both halves.
  assign odd_first = (in_mask[1] && !in_mask[0]) || (in_mask == 4'b1000);
  assign in_units = odd_first ? {in_data[127:0], in_data[255:128]} : in_data;

  // Hold two transfers
  for (genvar i = 0; i < 2; i++) begin : g_entry
    wla_clock_gate u_gate (
      .clk       (clk),
      .enable    (take && (write_pointer == 1'(i))),
      .test_en   (test_en),
      .gated_clk (entry_clock[i])
    );

    logic [1:0]   lane;
    logic         bank;
    logic [7:0]   row;
    logic [3:0]   mask;
    logic [255:0] data;

    always_ff @(posedge entry_clock[i]) begin
      lane <= in_lane;
      bank <= in_bank;
      row <= in_row;
      mask <= in_mask;
      data <= in_units;
    end

    assign entry_lane[i] = lane;
    assign entry_bank[i] = bank;
    assign entry_row[i] = row;
    assign entry_mask[i] = mask;
    assign entry_data[i] = data;
  end

  // Track waiting entries
  always_comb begin
    waiting_next = waiting;
    if (grant) begin
      waiting_next[head_pointer] = 1'b0;
    end
    if (take) begin
      waiting_next[write_pointer] = 1'b1;
    end
  end

  // Accept while one entry can be refilled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      write_pointer <= 1'b0;
      head_pointer <= 1'b0;
      send_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      waiting <= waiting_next;
      write_pointer <= write_pointer ^ take;
      head_pointer <= head_pointer ^ grant;
      send_pointer <= head_pointer;
      in_ready <= !(waiting_next[0] && waiting_next[1]);
    end
  end

  // Offer the head request
  assign request_valid = waiting[head_pointer];
  assign request_lane = entry_lane[head_pointer];
  assign request_mask = entry_mask[head_pointer];

  // Drive the granted entry one cycle later
  assign bus_bank = entry_bank[send_pointer];
  assign bus_row = entry_row[send_pointer];
  assign bus_data = entry_data[send_pointer];

endmodule
