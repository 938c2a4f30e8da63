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
  input logic       allocator_take,
  input logic       all_read
);

  // state codes of uac_slice_section
  localparam logic [2:0] SIDE = 3'd3;
  localparam logic [2:0] PAYLOAD = 3'd4;
  localparam logic [2:0] DRAIN = 3'd5;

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

  // PAYLOAD ends in the cycle after the first one, at or after the group's last word, in
  // which every read of the group is done: as in release 1.2 wherever its fault does not
  // occur, and after the last read where it does. Counted by the probe's own word count.
  bit words_done;
  bit end_due;
  bit was_payload;
  bit end_judged;
  int ends_checked;
  int ends_late;
  int ends_early;

  initial begin
    sent = 0;
    in_tail = 0;
    words_done = 0;
    end_due = 0;
    was_payload = 0;
    end_judged = 0;
    ends_checked = 0;
    ends_late = 0;
    ends_early = 0;
  end

  final
    $display("ENDS %s %0d checked, %0d late, %0d early", path, ends_checked, ends_late, ends_early);

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      sent = 0;
      in_tail = 0;
      words_done = 0;
      end_due = 0;
      was_payload = 0;
      end_judged = 0;
    end else begin
      if (end_due) begin
        if (state == DRAIN) begin
          ends_checked++;
        end else begin
          ends_late++;
          $display("LATE %s cycle %0d: PAYLOAD not ended a cycle after the last word and the last read (state %0d)",
                   path, cycle, state);
        end
        end_judged = 1;
      end else if (was_payload && state != PAYLOAD && !end_judged) begin
        ends_early++;
        if (sent < int'(result_words))
          $display("EARLY %s cycle %0d: PAYLOAD ended after %0d of %0d words (state %0d)",
                   path, cycle, sent, result_words, state);
        else
          $display("EARLY %s cycle %0d: PAYLOAD ended after its %0d words with reads left (state %0d)",
                   path, cycle, sent, state);
      end
      end_due = 0;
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
      if (state == SIDE) begin
        sent = 0;
        words_done = 0;
        end_judged = 0;
      end
      if (state == PAYLOAD && chunk_emit) begin
        sent++;
        if (sent == int'(result_words) && sample_request && !in_tail) begin
          in_tail = 1;
          tail_first = cycle;
          tail_reads = int'(fire);
          tail_waits = int'(allocator_done && result_valid);
          tail_taken = 0;
        end
        if (sent == int'(result_words))
          words_done = 1;
      end
      if (state == PAYLOAD && words_done && all_read) begin
        end_due = 1;
        words_done = 0;
      end
      was_payload = state == PAYLOAD;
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
  .allocator_take(allocator_take),
  .all_read      (all_read)
);
