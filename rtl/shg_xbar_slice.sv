// Crossbar slice above one lane or the DMA: source launch, destination select and credits.
module shg_xbar_slice (
  input  logic clk,
  input  logic rst_n,

  // routing from the distribution stage
  input  logic [8:0] feed_select,        // source feeding this destination, one-hot or zero
  input  logic [8:0] credit_select,      // destination fed by this source, one-hot or zero

  // own source
  input  logic in_valid,
  input  logic [127:0] in_data,
  input  logic in_last,
  output logic in_credit,
  output logic in_routed,

  // launch onto the strip
  output logic launch_valid,
  output logic [127:0] launch_data,
  output logic launch_last,
  output logic launch_credit,

  // strip buses at this slice's lane pair
  input  logic [8:0] bus_valid,
  input  logic [8:0][127:0] bus_data,
  input  logic [8:0] bus_last,
  input  logic [8:0] bus_credit,

  // own destination
  output logic out_valid,
  output logic [127:0] out_data,
  output logic out_last,
  input  logic out_credit
);

  logic [8:0] feed_q;
  logic [8:0] credit_select_q;
  logic launch_valid_q;
  logic [127:0] launch_data_q;
  logic launch_last_q;
  logic sink_credit_q;

  logic routed;
  logic pick_valid;
  logic [127:0] pick_data;
  logic pick_last;

  // ROUTING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_q <= '0;
      credit_select_q <= '0;
    end else begin
      feed_q <= feed_select;
      credit_select_q <= credit_select;
    end
  end

  assign routed = |credit_select_q;
  assign in_routed = routed;

  // SOURCE
  // A source without a destination is a sink. Its beats are dropped here and
  // their credits returned in the next cycle, so an unrouted write-back never
  // stalls and holds all its credits again when it is next routed.
  // A credit from the strip passes the slice without a register: the
  // source's own counter (the DMA) or input register (write-back) takes it,
  // which keeps the longest credit loop within the 16 credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid_q <= 1'b0;
      sink_credit_q <= 1'b0;
    end else begin
      launch_valid_q <= in_valid & routed;
      sink_credit_q <= in_valid & ~routed;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & routed) begin
      launch_data_q <= in_data;
      launch_last_q <= in_last;
    end
  end

  assign launch_valid = launch_valid_q;
  assign launch_data = launch_data_q;
  assign launch_last = launch_last_q;
  assign in_credit = (|(credit_select_q & bus_credit)) | sink_credit_q;

  // DESTINATION
  always_comb begin
    pick_data = '0;
    pick_last = 1'b0;
    for (int s = 0; s < 9; s++) begin
      pick_data = pick_data | ({128{feed_q[s]}} & bus_data[s]);
      pick_last = pick_last | (feed_q[s] & bus_last[s]);
    end
  end

  assign pick_valid = |(feed_q & bus_valid);

  // The selected beat goes to the destination without a register here: the
  // line buffer's input register or the DMA's output buffer takes it. The
  // destination's credit, a register in the line buffer or the DMA, is
  // launched onto the strip as it comes.
  assign out_valid = pick_valid;
  assign out_data = pick_data;
  assign out_last = pick_last;
  assign launch_credit = out_credit;

endmodule
