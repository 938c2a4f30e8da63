// Egress register bank at the north pins, with a two-entry skid buffer toward the merge.
// The bank loads whenever out_ready is high or it is empty, so a beat leaves exactly at the
// edge where the MAC takes it. The merge sees only a registered ready, and the skid buffer
// holds the words that it sends in the cycle after the bank stalls.
module uac_egress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // merge
  input  logic [1:0]       lane_keep,
  input  logic [1:0]       lane_last,
  input  logic [127:0]     lane_data,
  output logic             lane_ready,

  // pins
  input  logic             out_ready,
  output logic             out_valid,
  output logic [1:0]       out_keep,
  output logic [1:0]       out_last,
  output logic [127:0]     out_data
);

  logic [1:0]       skid_keep [2];
  logic [1:0]       skid_last [2];
  logic [127:0]     skid_data [2];
  logic             skid_write;
  logic             skid_read;
  logic [1:0]       skid_count;

  // skid control
  logic load;
  logic buffered;
  logic incoming;
  logic push;
  logic pop;
  logic [1:0] next_count;

  assign load = out_ready | ~out_valid;
  assign buffered = skid_count != 2'd0;
  assign incoming = |lane_keep;
  assign pop = load & buffered;
  assign push = incoming & (buffered | ~load);
  assign next_count = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
    end else begin
      if (push) begin
        skid_write <= ~skid_write;
      end
      if (pop) begin
        skid_read <= ~skid_read;
      end
      skid_count <= next_count;
    end
  end

  // The merge sends one more word after ready falls, so ready stays high only while the
  // buffer can take that word as well as one already on its way. The merge is held in reset
  // for longer than this register takes to settle, so it has no reset.
  always_ff @(posedge clk) begin
    lane_ready <= (next_count == 2'd0) | ((next_count == 2'd1) & ~lane_ready);
  end

  // The entry at the write pointer is free whenever a word can arrive, so it takes every
  // incoming word and push only moves the pointer. This keeps out_ready out of the gate enable.
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic             entry_clk;
    logic [1:0]       keep;
    logic [1:0]       last;
    logic [127:0]     data;

    uac_clock_gate u_gate (
      .clk         (clk),
      .enable      (incoming && skid_write == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      keep <= lane_keep;
      last <= lane_last;
      data <= lane_data;
    end

    assign skid_keep[i] = keep;
    assign skid_last[i] = last;
    assign skid_data[i] = data;
  end

  // bank source
  logic [1:0]       source_keep;
  logic [1:0]       source_last;
  logic [127:0]     source_data;

  assign source_keep = buffered ? skid_keep[skid_read] : lane_keep;
  assign source_last = buffered ? skid_last[skid_read] : lane_last;
  assign source_data = buffered ? skid_data[skid_read] : lane_data;

  // output bank
  // Both candidates for the bank are built from registers, and out_ready only selects between
  // them, so the late ready passes one mux after its buffer tree. The reset comes from the
  // north register of the reset pipeline, like the merge's, because the port rst_n is 750 um
  // away on the south edge. It clears the bank through both candidates, so every lane word
  // reads zero in reset.
  logic [1:0]   held_keep;
  logic [1:0]   held_last;
  logic [127:0] held_data;
  logic [1:0]   fresh_keep;
  logic [1:0]   fresh_last;
  logic [127:0] fresh_data;

  assign fresh_keep = rst_n ? source_keep : 2'b00;
  assign fresh_last = source_last & fresh_keep;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fresh_data[64 * k +: 64] = fresh_keep[k] ? source_data[64 * k +: 64] : 64'd0;
    end
  end

  assign held_keep = (out_valid & rst_n) ? out_keep : fresh_keep;
  assign held_last = (out_valid & rst_n) ? out_last : fresh_last;
  assign held_data = (out_valid & rst_n) ? out_data : fresh_data;

  // The select stands in a module of its own (uac_egress_select), so that synthesis doesn't
  // turn the held beat into a load enable with out_ready behind it.
  logic [132:0] bank_next;

  uac_egress_select u_select (
    .select (out_ready),
    .fresh  ({|fresh_keep, fresh_keep, fresh_last, fresh_data}),
    .held   ({|held_keep, held_keep, held_last, held_data}),
    .next   (bank_next)
  );

  always_ff @(posedge clk) begin
    {out_valid, out_keep, out_last, out_data} <= bank_next;
  end

endmodule
