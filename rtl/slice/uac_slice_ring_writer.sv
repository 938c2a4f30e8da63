// Ring writer. It writes the header word and the two parameter words of each accepted
// group into the SMP ring right away, then the group's rotated words as they come,
// and pads a group cut short by an input overflow with zero words. It also keeps the
// two groups in flight, passes every word on to the estimator and tells the back end
// when each group starts and is done.
module uac_slice_ring_writer (
  input  logic             clk,
  input  logic             rst_n,

  // accepted group
  input  logic             accept,
  input  logic [5:0]       accept_group,
  input  logic [7:0]       accept_symbol,
  input  logic [2:0]       accept_p0,
  input  logic [3:0]       accept_prbs,
  input  logic [6:0]       accept_words,
  input  logic [8:0]       accept_budget,
  input  logic [15:0]      accept_eaxc,
  input  logic [7:0]       accept_base,
  input  logic             accept_lost_present,
  input  logic [7:0]       accept_lost_symbol,
  input  logic [5:0]       accept_lost_group,
  input  logic [8:0]       accept_lost_count,
  output logic             queue_ready,
  output logic             groups_idle,

  // parameter words from the config unit
  input  logic             parameter_valid,
  input  logic             parameter_word,
  input  logic [127:0]     parameter_data,

  // rotated words
  input  logic             word_valid,
  input  logic [127:0]     word_data,
  input  logic             word_pad_after,

  // estimator
  output logic             estimator_valid,
  output logic             estimator_zero,
  output logic             estimator_first,
  output logic             estimator_last,
  output logic [2:0]       estimator_p0,
  input  logic             estimator_ready,
  input  logic             estimate_last,

  // ring port
  output logic             smp_write,
  output logic [7:0]       smp_write_address,
  output logic [127:0]     smp_write_data,

  // back end
  output logic             group_start,
  output logic             group_done,
  output logic [7:0]       group_base
);

  // groups in flight, oldest at done_pointer
  // A group's word count is a multiple of four (12 a PRB), so only bits 6:2 are queued.
  logic [1:0][7:0] queue_base;
  logic [1:0][2:0] queue_p0;
  logic [1:0][6:2] queue_words;
  logic [1:0]      queue_count;
  logic            done_pointer;
  logic            word_pointer;
  logic            started;
  logic            allocate_slot;

  assign allocate_slot = done_pointer ^ queue_count[0];
  // A new group is decided only when every accepted group has started, so the back
  // end's group_slot_free already counts them.
  assign queue_ready = queue_count == 2'd0 || (queue_count == 2'd1 && started);
  assign groups_idle = queue_count == 2'd0;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_base[allocate_slot] <= accept_base;
      queue_p0[allocate_slot] <= accept_p0;
      queue_words[allocate_slot] <= accept_words[6:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      done_pointer <= 1'b0;
      started <= 1'b0;
      group_start <= 1'b0;
      group_done <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(accept) - 2'(estimate_last);
      group_done <= estimate_last;
      group_start <= 1'b0;
      if (estimate_last) begin
        done_pointer <= !done_pointer;
        started <= 1'b0;
      end else if (queue_count != 2'd0 && !started && !group_done) begin
        started <= 1'b1;
        group_start <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_last)
      group_base <= queue_base[done_pointer];
  end

  // words of the group at word_pointer
  logic [6:0] word_count;
  logic       padding;
  logic       sample_pending;
  logic [7:0] sample_address;
  logic       pad_go;
  logic       word_step;
  logic       word_is_last;
  logic [7:0] word_address;

  assign word_is_last = word_count == {queue_words[word_pointer], 2'b00} - 7'd1;
  assign word_address = queue_base[word_pointer] + 8'(word_count) + 8'd3;

  // Header and parameter words own their cycles, so a rotated word waits at most two
  // cycles, well inside the four for which the rotator holds it.
  assign pad_go = padding && estimator_ready && !sample_pending && !accept && !parameter_valid;
  assign word_step = word_valid || pad_go;

  assign estimator_valid = word_step;
  assign estimator_zero = pad_go;
  assign estimator_first = word_count == '0;
  assign estimator_last = word_is_last;
  assign estimator_p0 = queue_p0[word_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      word_pointer <= 1'b0;
      padding <= 1'b0;
    end else if (word_step) begin
      if (word_is_last) begin
        word_count <= '0;
        word_pointer <= !word_pointer;
        padding <= 1'b0;
      end else begin
        word_count <= word_count + 7'd1;
        if (word_valid && word_pad_after)
          padding <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_pending <= 1'b0;
    else if (word_valid)
      sample_pending <= 1'b1;
    else if (!accept && !parameter_valid)
      sample_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      sample_address <= word_address;
  end

  // ring port
  logic [127:0] header_word;

  assign header_word = {accept_symbol, accept_group, accept_p0, accept_prbs, accept_budget,
                        accept_eaxc, accept_lost_present, accept_lost_symbol, accept_lost_group,
                        accept_lost_count, 58'd0};

  always_ff @(posedge clk) begin
    if (!rst_n)
      smp_write <= 1'b0;
    else
      smp_write <= accept || parameter_valid || sample_pending || pad_go;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      smp_write_address <= accept_base;
      smp_write_data <= header_word;
    end else if (parameter_valid) begin
      smp_write_address <= accept_base + 8'd1 + 8'(parameter_word);
      smp_write_data <= parameter_data;
    end else if (sample_pending) begin
      smp_write_address <= sample_address;
      smp_write_data <= word_data;
    end else if (pad_go) begin
      smp_write_address <= word_address;
      smp_write_data <= '0;
    end
  end

endmodule
