// Probe of the reads that follow a section's last payload word, bound into the section builder
`timescale 1ns/1ps

module uac_zero_tail_probe (
  input logic       clk,
  input logic       rst_n,
  input int         cycle,
  input logic [2:0] state,
  input logic       chunk_emit,
  input logic [7:0] result_words,
  input logic       sample_request,
  input logic       fire,
  input logic       allocator_done,
  input logic       result_valid,
  input logic       allocator_take
);

  // state codes of uac_slice_section
  localparam logic [2:0] SIDE = 3'd3;
  localparam logic [2:0] PAYLOAD = 3'd4;

  string path;

  initial
    path = $sformatf("%m");

  // The count of words sent is the probe's own, so it reads the same on every form of the
  // section builder, and the tail runs on through any change of state until the last read.
  int sent;
  bit in_tail;
  int tail_first;
  int tail_reads;
  int tail_waits;
  bit tail_taken;

  initial begin
    sent = 0;
    in_tail = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      sent = 0;
      in_tail = 0;
    end else begin
      if (in_tail) begin
        if (!sample_request) begin
          $display("TAIL %s last word at cycle %0d, %0d reads after it, next allocation waiting %0d cycles, taken %0d",
                   path, tail_first, tail_reads, tail_waits, tail_taken);
          in_tail = 0;
        end else begin
          tail_reads += int'(fire);
          tail_waits += int'(allocator_done && result_valid);
          tail_taken |= allocator_take;
        end
      end
      if (state == SIDE)
        sent = 0;
      if (state == PAYLOAD && chunk_emit) begin
        sent++;
        if (sent == int'(result_words) && sample_request && !in_tail) begin
          in_tail = 1;
          tail_first = cycle;
          tail_reads = int'(fire);
          tail_waits = int'(allocator_done && result_valid);
          tail_taken = 0;
        end
      end
    end
  end

endmodule

bind uac_slice_section uac_zero_tail_probe u_zero_tail (
  .clk           (clk),
  .rst_n         (rst_n),
  .cycle         (uac_tb.cycle),
  .state         (state),
  .chunk_emit    (chunk_emit),
  .result_words  (result_words),
  .sample_request(sample_request),
  .fire          (fire),
  .allocator_done(allocator_done),
  .result_valid  (result_valid),
  .allocator_take(allocator_take)
);
