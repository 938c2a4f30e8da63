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
  // The next state of the control is built from registers for both values of out_ready, and
  // out_ready only selects between the two in a module that synthesis keeps whole
  // (uac_egress_select), so the late ready passes one mux to these five flops. While the bank
  // is empty it loads whatever out_ready is, so both candidates are then the loading one.
  logic       load;
  logic       buffered;
  logic       incoming;
  logic [4:0] state_load;
  logic [4:0] state_stall;
  logic [4:0] state_next;

  assign load = out_ready | ~out_valid;
  assign buffered = skid_count != 2'd0;
  assign incoming = |lane_keep;

  // {skid_write, skid_read, skid_count, lane_ready} after a cycle that pushes and pops as given.
  // The merge sends one more word after ready falls, so ready stays high only while the buffer
  // can take that word as well as one already on its way. The merge is held in reset for
  // longer than lane_ready takes to settle, so lane_ready has no reset.
  function automatic logic [4:0] skid_next(input logic push, input logic pop, input logic reset_n,
                                           input logic write, input logic read,
                                           input logic [1:0] count, input logic ready);
    logic [1:0] next;
    next = count + 2'(push) - 2'(pop);
    skid_next[4] = reset_n & (write ^ push);
    skid_next[3] = reset_n & (read ^ pop);
    skid_next[2:1] = reset_n ? next : 2'd0;
    skid_next[0] = (next == 2'd0) | ((next == 2'd1) & ~ready);
  endfunction

  assign state_load = skid_next(incoming & buffered, buffered, rst_n, skid_write, skid_read,
                                skid_count, lane_ready);
  assign state_stall = out_valid ? skid_next(incoming, 1'b0, rst_n, skid_write, skid_read,
                                             skid_count, lane_ready) : state_load;

  uac_egress_select #(.WIDTH(5)) u_select (
    .select (out_ready),
    .fresh  (state_load),
    .held   (state_stall),
    .next   (state_next)
  );

  always_ff @(posedge clk) begin
    {skid_write, skid_read, skid_count, lane_ready} <= state_next;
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
  // The bank loads whenever out_ready is high, or it is empty, or the design is in reset. The
  // load enable is taken by a clock gate placed at the bank, so the late out_ready reaches one
  // enable pin through one gate, instead of a buffer tree to a select at each of the 133 flops
  // (run top-17: setup -69.6 ps at SS on that tree, against a window of about 210 ps). The reset
  // comes from the north register of the reset pipeline, like the merge's, because the port
  // rst_n is 750 um away on the south edge. It clears the bank through the fresh beat, so
  // every lane word reads zero in reset.
  logic [1:0]   fresh_keep;
  logic [1:0]   fresh_last;
  logic [127:0] fresh_data;
  logic         bank_clk;

  assign fresh_keep = rst_n ? source_keep : 2'b00;
  assign fresh_last = source_last & fresh_keep;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fresh_data[64 * k +: 64] = fresh_keep[k] ? source_data[64 * k +: 64] : 64'd0;
    end
  end

  uac_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    {out_valid, out_keep, out_last, out_data} <= {|fresh_keep, fresh_keep, fresh_last, fresh_data};
  end

endmodule
