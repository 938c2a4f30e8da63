// Probes of the section builder and the ring writer, bound into the sign-off bench
`timescale 1ns/1ps

module uac_section_waits_probe #(
  parameter int FIFO_DEPTH = 8
) (
  input logic            clk,
  input logic            rst_n,
  input int              cycle,

  // section builder and output FIFO
  input logic [2:0]      state,
  input logic [1:0]      index,
  input logic            push,
  input logic [3:0]      owed,
  input logic            word_pop,
  input logic [3:0]      fifo_write_pointer,
  input logic [3:0]      fifo_read_pointer,
  input logic            fire,
  input logic [7:0]      read_address,
  input logic            sample_valid,
  input logic [3:0][3:0] sample_width,

  // ring writer
  input logic            accept,
  input logic [7:0]      accept_symbol,
  input logic            allocate_slot,
  input logic            parameter_valid,
  input logic            word_valid,
  input logic            word_pointer,
  input logic [6:0]      word_count,
  input logic            word_is_last,
  input logic            sample_pending,
  input logic [7:0]      write_address,
  input logic            pad_go,
  input logic [7:0]      pad_address
);

  // state codes of uac_slice_section
  localparam logic [2:0] LOST = 3'd1;
  localparam logic [2:0] HEAD = 3'd2;
  localparam logic [2:0] SIDE = 3'd3;
  localparam logic [2:0] STATUS = 3'd6;

  // The rotator holds a word for four cycles from word_valid, and the ring writer reads it
  // one cycle after word_valid plus its wait.
  localparam int LONGEST_SAFE_WAIT = 2;

  string path;

  initial
    path = $sformatf("%m");

  function automatic string state_name(input logic [2:0] code);
    case (code)
      LOST: return "LOST";
      HEAD: return "HEAD";
      SIDE: return "SIDE";
      STATUS: return "STATUS";
      default: return "OTHER";
    endcase
  endfunction

  // section builder waits
  logic       waiting;
  logic [3:0] fifo_fill;

  assign fifo_fill = fifo_write_pointer - fifo_read_pointer;
  assign waiting = (state == LOST || state == HEAD || state == SIDE || state == STATUS) && !push;

  bit         in_wait;
  logic [2:0] wait_state;
  logic [1:0] wait_index;
  int         wait_first;
  int         wait_cycles;
  int         wait_faults;
  int         checked_cycles;

  task automatic close_wait();
    if (in_wait)
      $display("WAIT %s state %s index %0d first %0d cycles %0d", path, state_name(wait_state), wait_index,
               wait_first, wait_cycles);
    in_wait = 0;
  endtask

  initial begin
    in_wait = 0;
    wait_faults = 0;
    checked_cycles = 0;
  end

  // A wait must find the output FIFO full with no pop, and leave state and index as they
  // are for the next cycle.
  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      close_wait();
    else begin
      checked_cycles++;
      if (in_wait && (state != wait_state || index != wait_index)) begin
        wait_faults++;
        close_wait();
      end
      if (in_wait && !waiting)
        close_wait();
      if (waiting) begin
        if (owed != 4'(FIFO_DEPTH) || fifo_fill != 4'(FIFO_DEPTH) || word_pop)
          wait_faults++;
        if (!in_wait) begin
          in_wait = 1;
          wait_state = state;
          wait_index = index;
          wait_first = cycle;
          wait_cycles = 0;
        end
        wait_cycles++;
      end
    end
  end

  // ring writes of rotated words, and the cycles each waited for header and parameter writes
  logic [7:0] slot_symbol [2];
  bit         word_held;
  logic [7:0] word_symbol;
  bit         word_last;
  int         word_index;
  int         word_wait;
  bit         word_by_header;
  bit         word_by_parameters;

  bit         written_sample [256];
  int         written_wait [256];
  logic [7:0] written_symbol [256];

  int sample_writes;
  int writes_by_wait [LONGEST_SAFE_WAIT + 1];
  int longer_waits;
  int unmatched_words;

  initial begin
    word_held = 0;
    sample_writes = 0;
    longer_waits = 0;
    unmatched_words = 0;
    for (int w = 0; w <= LONGEST_SAFE_WAIT; w++)
      writes_by_wait[w] = 0;
    for (int a = 0; a < 256; a++)
      written_sample[a] = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      word_held = 0;
    else begin
      if (sample_pending) begin
        if (!word_held)
          unmatched_words++;
        else if (accept || parameter_valid) begin
          word_wait++;
          word_by_header |= accept;
          word_by_parameters |= parameter_valid;
        end else begin
          sample_writes++;
          if (word_wait > LONGEST_SAFE_WAIT)
            longer_waits++;
          else
            writes_by_wait[word_wait]++;
          written_sample[write_address] = 1;
          written_wait[write_address] = word_wait;
          written_symbol[write_address] = word_symbol;
          if (word_wait > 0)
            $display("RING_WAIT %s symbol %0d word %0d last %0d wait %0d header %0d parameters %0d address %0d cycle %0d",
                     path, word_symbol, word_index, word_last, word_wait, word_by_header, word_by_parameters,
                     write_address, cycle);
          word_held = 0;
        end
      end
      if (pad_go)
        written_sample[pad_address] = 0;
      if (word_valid) begin
        if (word_held && sample_pending)
          unmatched_words++;
        word_held = 1;
        word_symbol = slot_symbol[word_pointer];
        word_last = word_is_last;
        word_index = int'(word_count);
        word_wait = 0;
        word_by_header = 0;
        word_by_parameters = 0;
      end
      if (accept)
        slot_symbol[allocate_slot] = accept_symbol;
    end
  end

  // Section builder reads, matched to their write by address. The widths that arrive with
  // a sample two cycles after its read are the widths it is coded at.
  logic [1:0] read_valid;
  logic [7:0] read_address_one;
  logic [7:0] read_address_two;
  int         read_mismatches;
  int         reads_by_width [LONGEST_SAFE_WAIT + 1][16];
  int         other_reads;

  initial begin
    read_valid = '0;
    read_mismatches = 0;
    other_reads = 0;
    for (int w = 0; w <= LONGEST_SAFE_WAIT; w++)
      for (int width = 0; width < 16; width++)
        reads_by_width[w][width] = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      read_valid = '0;
    else begin
      if (sample_valid !== read_valid[1])
        read_mismatches++;
      else if (sample_valid) begin
        if (!written_sample[read_address_two])
          other_reads++;
        else begin
          for (int r = 0; r < 4; r++)
            reads_by_width[written_wait[read_address_two]][sample_width[r]]++;
          if (written_wait[read_address_two] > 0)
            $display("RING_READ %s symbol %0d wait %0d widths %0d %0d %0d %0d", path,
                     written_symbol[read_address_two], written_wait[read_address_two],
                     sample_width[0], sample_width[1], sample_width[2], sample_width[3]);
        end
      end
      read_address_two = read_address_one;
      read_address_one = read_address;
      read_valid = {read_valid[0], fire};
    end
  end

  final begin
    string counts;
    close_wait();
    $display("SECTION_PROBE %s cycles %0d wait_faults %0d", path, checked_cycles, wait_faults);
    $display("RING_PROBE %s sample_writes %0d wait0 %0d wait1 %0d wait2 %0d longer %0d unmatched %0d read_mismatches %0d other_reads %0d",
             path, sample_writes, writes_by_wait[0], writes_by_wait[1], writes_by_wait[2], longer_waits,
             unmatched_words, read_mismatches, other_reads);
    for (int w = 0; w <= LONGEST_SAFE_WAIT; w++) begin
      counts = "";
      for (int width = 0; width < 16; width++)
        counts = {counts, $sformatf(" %0d", reads_by_width[w][width])};
      $display("RING_WIDTHS %s wait %0d components%s", path, w, counts);
    end
  end

endmodule

// With +waits_ready_high the egress never stops, a bad input for the wait checks.
module uac_section_waits_ready;

  initial
    if ($test$plusargs("waits_ready_high"))
      force uac_tb.out_ready = 1'b1;

endmodule

bind uac_tb uac_section_waits_ready u_waits_ready ();

bind uac_slice uac_section_waits_probe u_waits (
  .clk               (clk),
  .rst_n             (slice_rst_n),
  .cycle             (uac_tb.cycle),
  .state             (u_backend.u_section.state),
  .index             (u_backend.u_section.index),
  .push              (u_backend.u_section.push),
  .owed              (u_backend.u_section.owed),
  .word_pop          (u_backend.u_section.word_pop),
  .fifo_write_pointer(u_backend.u_return.write_pointer),
  .fifo_read_pointer (u_backend.u_return.read_pointer),
  .fire              (u_backend.u_section.fire),
  .read_address      (u_backend.u_section.sample_address),
  .sample_valid      (u_backend.u_section.sample_valid),
  .sample_width      (u_backend.u_section.sample_width),
  .accept            (u_frontend.u_ring_writer.accept),
  .accept_symbol     (u_frontend.u_ring_writer.accept_symbol),
  .allocate_slot     (u_frontend.u_ring_writer.allocate_slot),
  .parameter_valid   (u_frontend.u_ring_writer.parameter_valid),
  .word_valid        (u_frontend.u_ring_writer.word_valid),
  .word_pointer      (u_frontend.u_ring_writer.word_pointer),
  .word_count        (u_frontend.u_ring_writer.word_count),
  .word_is_last      (u_frontend.u_ring_writer.word_is_last),
  .sample_pending    (u_frontend.u_ring_writer.sample_pending),
  .write_address     (u_frontend.u_ring_writer.sample_address),
  .pad_go            (u_frontend.u_ring_writer.pad_go),
  .pad_address       (u_frontend.u_ring_writer.word_address)
);
