// Egress collector and section scoreboard of the UAC testbench
`timescale 1ns/1ps

module uac_tb_scoreboard #(
  parameter int EXPECTED_DEPTH = 1 << 18,
  parameter int EGRESS_RESET_DELAY = 3
) (
  input logic clk,
  input logic rst_n,
  input int cycle,
  input logic out_valid,
  input logic [1:0] out_keep,
  input logic [1:0] out_last,
  input logic [127:0] out_data,
  input logic out_ready
);

  localparam int UNSEEN = 0;
  localparam int MATCHED = 1;
  localparam int LOST = 2;
  localparam int MISMATCHED = 3;
  localparam int PASSED_OVER = 4;

  localparam logic [3:0] KIND_DATA = 4'd1;
  localparam logic [3:0] KIND_LOST = 4'd2;
  localparam logic [3:0] KIND_STATUS = 4'd3;
  localparam int LOST_COUNT_MAX = 511;

  // expected words and sections
  logic [79:0] expected [EXPECTED_DEPTH];
  int expected_words;

  int section_first [$];
  int section_length [$];
  int section_slice [$];
  bit section_optional [$];
  int section_state [$];
  int section_epoch [$];
  logic [63:0] status_word0 [$];
  logic [63:0] status_word1 [$];
  int section_variants [$];
  logic [63:0] section_note [$];
  int slice_sections [8][$];
  int slice_start [8];
  int loss_from [8];

  bit loss_mode = 0;
  bit reset_acted = 0;
  int reset_edges = 0;

  // Sections carry the number of stimulus resets before they were built, and the egress
  // counts the resets that have reached it. A section is looked for only in its own epoch.
  int egress_epoch = 0;
  int planned_epoch = 0;
  bit reset_inside [$];
  int errors = 0;
  int print_limit = 30;
  bit verbose = 0;

  // observed sections
  logic [63:0] lane_words [2][$];

  int words_seen = 0;
  int sections_seen = 0;
  int sections_cut = 0;
  int lost_sections_seen = 0;
  int lost_groups_reported = 0;
  int status_seen = 0;
  int alloc_cycles_max = 0;
  int slice_lost_groups [8];
  bit slice_status_seen [8];
  int coded_prbs [8][256];

  // each LOST section and the expected sections it stands for
  int lost_section_slice [$];
  int lost_covered_first [$];
  int lost_covered_count [$];
  int lost_carrier [$];
  logic [15:0] lost_eaxc [$];
  int capped_runs [$];

  // Variants: a group cut by an input overflow is written as one variant of its section for
  // each sample at which its first drop may fall, and exactly one of them must be seen.
  int variant_first [$];
  int variant_seen [$];

  // sections whose words the bench inspects itself
  int kept_sections [$];
  int kept_first [$];
  int kept_id [$];
  logic [63:0] kept_words [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= print_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == print_limit + 1)
      $display("ERROR cycle %0d: further errors are counted but not printed", cycle);
  endtask

  function automatic logic [15:0] word_flags(input int index);
    return expected[index][79:64];
  endfunction

  function automatic logic [63:0] word_value(input int index);
    return expected[index][63:0];
  endfunction

  function automatic logic [63:0] section_header(input int id);
    return word_value(section_first[id]);
  endfunction

  function automatic logic [3:0] section_kind(input int id);
    return expected[section_first[id]][63:60];
  endfunction

  function automatic logic [15:0] section_eaxc(input int id);
    return expected[section_first[id]][47:32];
  endfunction

  function automatic string describe(input int id);
    logic [63:0] header;
    string text;
    header = section_header(id);
    text = $sformatf("slice %0d section %0d (kind %0d symbol %0d group %0d", section_slice[id], id,
                     header[63:60], header[31:24], header[23:18]);
    if (section_optional[id])
      text = {text, ", optional"};
    return {text, ")"};
  endfunction

  // alloc_cycles_max is never compared, and a +loss run checks lost_groups and sections itself.
  // Flag bit 8 marks a word that is not predicted, and bit 9 a status word whose
  // input_overflows and hunt_beats are lower bounds. Bit 10 marks the variants of a cut
  // group, and on a status word with bit 9 it asks for check_cut_counts. Bit 11 marks a note
  // line after each variant, which is no word: [15:0] the samples that the group keeps,
  // [31:16] the beats of its packet from the first dropped one on, [47:32] how many of those
  // can meet a full FIFO, [63:48] the variant's number.
  function automatic logic [63:0] compare_mask(input logic [15:0] flags);
    logic [63:0] mask;
    mask = '1;
    if (flags[8])
      mask = '0;
    if (flags[5])
      mask[31:16] = '0;
    if (loss_mode && (flags[5] || flags[7]))
      mask[15:0] = '0;
    if (flags[9] && flags[7])
      mask[31:16] = '0;
    if (flags[9] && flags[5])
      mask[47:32] = '0;
    return mask;
  endfunction

  function automatic bit word_matches(input logic [63:0] seen, input int index);
    logic [15:0] flags;
    logic [63:0] value;
    flags = word_flags(index);
    value = word_value(index);
    if (((seen ^ value) & compare_mask(flags)) !== 64'd0)
      return 0;
    if (flags[9] && flags[7] && seen[31:16] < value[31:16])
      return 0;
    if (flags[9] && flags[5] && seen[47:32] < value[47:32])
      return 0;
    return 1;
  endfunction

  // sections that may be missing: built before the last reset, or a group that lost input beats
  function automatic bit overflow_section(input int id);
    return section_length[id] > 1 && expected[section_first[id] + 1][72];
  endfunction

  // load and split the expected file
  task automatic load(input string path, input bit loss);
    int index;
    int id;
    logic [15:0] flags;
    logic [63:0] note;
    int notes;
    loss_mode = loss;
    void'($value$plusargs("errors=%d", print_limit));
    verbose = $test$plusargs("verbose");
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected[i] = '1;
    $readmemh(path, expected);
    index = 0;
    notes = 0;
    while (index < EXPECTED_DEPTH && expected[index] !== '1) begin
      if ($isunknown(expected[index])) begin
        fail($sformatf("%s line %0d is not a hex value", path, index));
        break;
      end
      flags = word_flags(index);
      if (flags[11]) begin
        id = section_first.size() - 1;
        note = word_value(index);
        if (id < 0 || !expected[index - 1][74] || int'(flags[2:0]) != section_slice[id]
            || int'(flags[15:12]) != section_epoch[id])
          fail($sformatf("%s line %0d is a note without its variant section", path, index));
        else if (note[63:48] == 16'd0) begin
          variant_first.push_back(id);
          variant_seen.push_back(-1);
        end else if (variant_first.size() == 0 || section_slice[variant_first[$]] != section_slice[id]
                     || int'(note[63:48]) != id - variant_first[$])
          fail($sformatf("%s line %0d: variant %0d does not follow the others of its group", path, index,
                         note[63:48]));
        if (id >= 0) begin
          section_note[id] = note;
          section_variants[id] = variant_first.size() - 1;
        end
        notes++;
        index++;
        continue;
      end
      if (section_first.size() == 0 || expected[index - 1][67]) begin
        id = section_first.size();
        section_first.push_back(index);
        section_length.push_back(0);
        section_slice.push_back(int'(flags[2:0]));
        section_optional.push_back(flags[6]);
        section_state.push_back(UNSEEN);
        section_epoch.push_back(int'(flags[15:12]));
        status_word0.push_back('0);
        status_word1.push_back('0);
        section_variants.push_back(-1);
        section_note.push_back('0);
        slice_sections[flags[2:0]].push_back(id);
        if (!flags[4])
          fail($sformatf("%s word %0d starts a section but has no header flag", path, index));
      end
      id = section_first.size() - 1;
      section_length[id]++;
      if (int'(flags[2:0]) != section_slice[id] || flags[6] != section_optional[id]
          || int'(flags[15:12]) != section_epoch[id])
        fail($sformatf("%s word %0d changes slice, optional flag or epoch inside a section", path, index));
      index++;
    end
    expected_words = index;
    if (expected_words == 0)
      fail($sformatf("%s holds no expected word", path));
    else if (!expected[expected_words - 1][67])
      fail($sformatf("%s ends inside a section", path));
    for (int s = 0; s < 8; s++) begin
      slice_start[s] = 0;
      loss_from[s] = 0;
      slice_lost_groups[s] = 0;
      slice_status_seen[s] = 0;
      for (int k = 0; k < 256; k++)
        coded_prbs[s][k] = 0;
    end
    $display("expected: %0d words in %0d sections from %s", expected_words - notes, section_first.size(), path);
    if (notes != 0)
      $display("expected: %0d of the sections are variants of %0d groups cut by an input overflow", notes,
               variant_first.size());
  endtask

  // A section that the bench predicts itself goes after those of the case, in planned_epoch.
  // An optional one may be missing, and its words after the header are not compared. Words
  // from known_words on are not compared either, and a kept section's words are saved for
  // the bench. The input_overflows and hunt_beats of a status section with at_least are
  // lower bounds.
  task automatic expect_section(input int slice, input logic [63:0] words [$], input bit optional,
                                input int known_words, input bit keep, input bit at_least);
    logic [15:0] flags;
    if (keep)
      kept_sections.push_back(section_first.size());
    slice_sections[slice].push_back(section_first.size());
    section_first.push_back(expected_words);
    section_length.push_back(words.size());
    section_slice.push_back(slice);
    section_optional.push_back(optional);
    section_state.push_back(UNSEEN);
    section_epoch.push_back(planned_epoch);
    status_word0.push_back('0);
    status_word1.push_back('0);
    section_variants.push_back(-1);
    section_note.push_back('0);
    foreach (words[k]) begin
      flags = 16'(slice);
      flags[15:12] = 4'(planned_epoch);
      flags[4] = k == 0;
      flags[3] = k == words.size() - 1;
      flags[6] = optional;
      flags[8] = (optional && k > 0) || k >= known_words;
      if (words[0][63:60] == KIND_STATUS) begin
        flags[7] = k == 1;
        flags[5] = k == 2;
        flags[9] = at_least;
      end
      expected[expected_words] = {flags, words[k]};
      expected_words++;
    end
  endtask

  // from here on, sections may be lost, and status sections count only what follows
  task automatic allow_loss();
    loss_mode = 1;
    for (int s = 0; s < 8; s++)
      loss_from[s] = slice_sections[s].size();
  endtask

  // whole compare, or prefix compare for a section cut by reset
  function automatic bit section_matches(input int id, input int lane, input bit cut);
    int length;
    int first;
    length = lane_words[lane].size();
    first = section_first[id];
    if (cut ? (!section_optional[id] || length > section_length[id]) : (length != section_length[id]))
      return 0;
    for (int k = 0; k < length; k++)
      if (!word_matches(lane_words[lane][k], first + k))
        return 0;
    return 1;
  endfunction

  // A section can leave only between the reset before it was built and the last edge at
  // which the egress still moves beats in the next reset, so after that edge nothing of an
  // earlier epoch is a candidate. The window holds every unseen optional section, or the
  // first two unseen required ones, because two sections of a slice can leave on the two
  // lanes in either order. A +loss run also looks past unseen DATA sections, which a LOST
  // section may still stand for.
  function automatic bit candidate(input int id);
    return section_state[id] == UNSEEN && section_epoch[id] == egress_epoch;
  endfunction

  // The variants of a cut group count as one required section, its first variant.
  function automatic bit later_variant(input int id);
    return section_variants[id] >= 0 && variant_first[section_variants[id]] != id;
  endfunction

  // A required section is matched before an optional one, whose unknown words could match
  // the same section.
  function automatic int find_in_slice(input int slice, input int lane, input bit cut, input bit anywhere);
    int required;
    int id;
    for (int pass = 0; pass < 2; pass++) begin
      required = 0;
      for (int k = slice_start[slice]; k < slice_sections[slice].size(); k++) begin
        id = slice_sections[slice][k];
        if (!candidate(id) || (pass == 0 && section_optional[id]))
          continue;
        if (section_matches(id, lane, cut))
          return id;
        if (section_optional[id])
          continue;
        if ((loss_mode && section_kind(id) == KIND_DATA) || later_variant(id))
          continue;
        required++;
        if (required >= 2 && !anywhere)
          break;
      end
    end
    return -1;
  endfunction

  // required sections of a slice still unseen ahead of a section
  function automatic int unseen_ahead(input int id);
    int slice;
    int count;
    slice = section_slice[id];
    count = 0;
    for (int k = slice_start[slice]; k < slice_sections[slice].size() && slice_sections[slice][k] != id; k++)
      if (section_state[slice_sections[slice][k]] == UNSEEN && !section_optional[slice_sections[slice][k]]
          && !later_variant(slice_sections[slice][k]))
        count++;
    return count;
  endfunction

  // closest unseen section, for the report of a mismatch
  function automatic int find_nearest(input int lane);
    logic [63:0] seen;
    logic [63:0] header;
    int id;
    int best;
    int required;
    seen = lane_words[lane][0];
    best = -1;
    for (int pass = 0; pass < 3 && best < 0; pass++)
      for (int s = 0; s < 8 && best < 0; s++) begin
        required = 0;
        for (int k = slice_start[s]; k < slice_sections[s].size() && best < 0; k++) begin
          id = slice_sections[s][k];
          if (!candidate(id))
            continue;
          header = section_header(id);
          if (pass == 0 && header == seen)
            best = id;
          else if (pass == 1 && header[63:60] == seen[63:60] && header[47:18] == seen[47:18])
            best = id;
          else if (pass == 2 && header[63:60] == seen[63:60] && header[47:32] == seen[47:32])
            best = id;
          if (!section_optional[id] && !(loss_mode && section_kind(id) == KIND_DATA) && !later_variant(id)) begin
            required++;
            if (required >= 2)
              break;
          end
        end
      end
    return best;
  endfunction

  // the other variants of a cut group are settled once one of them has left
  task automatic pass_over_variants(input int id);
    int group;
    group = section_variants[id];
    if (group < 0)
      return;
    variant_seen[group] = id;
    for (int k = variant_first[group]; k < section_first.size() && section_variants[k] == group; k++)
      if (k != id && section_state[k] == UNSEEN)
        section_state[k] = PASSED_OVER;
  endtask

  task automatic advance_start(input int slice);
    while (slice_start[slice] < slice_sections[slice].size()
           && section_state[slice_sections[slice][slice_start[slice]]] != UNSEEN)
      slice_start[slice]++;
  endtask

  task automatic report_mismatch(input int id, input int lane, input bit cut);
    int length;
    int first;
    length = lane_words[lane].size();
    first = section_first[id];
    for (int k = 0; k < length && k < section_length[id]; k++) begin
      if (!word_matches(lane_words[lane][k], first + k)) begin
        fail($sformatf("%s on lane %0d, word %0d: expected %016h seen %016h", describe(id), lane, k,
                       word_value(first + k), lane_words[lane][k]));
        return;
      end
    end
    if (cut)
      fail($sformatf("%s on lane %0d cut by reset after %0d words, but the section is not optional",
                     describe(id), lane, length));
    else
      fail($sformatf("%s on lane %0d: expected %0d words, seen %0d", describe(id), lane,
                     section_length[id], length));
  endtask

  task automatic record_match(input int id, input int lane, input bit cut);
    logic [63:0] header;
    int slice;
    slice = section_slice[id];
    header = section_header(id);
    section_state[id] = MATCHED;
    pass_over_variants(id);
    advance_start(slice);
    if (cut)
      return;
    if (header[63:60] == KIND_DATA) begin
      coded_prbs[slice][header[31:24]] += int'(header[14:11]);
      foreach (lost_carrier[r])
        if (lost_section_slice[r] == slice && lost_carrier[r] < 0) begin
          lost_carrier[r] = id;
          if (section_eaxc(id) != lost_eaxc[r])
            fail($sformatf("LOST section of slice %0d with eAxC %0d is carried by %s with eAxC %0d", slice,
                           lost_eaxc[r], describe(id), section_eaxc(id)));
        end
    end
    if (header[63:60] == KIND_STATUS && lane_words[lane].size() == 3) begin
      status_word0[id] = lane_words[lane][1];
      status_word1[id] = lane_words[lane][2];
    end
    if (id inside {kept_sections}) begin
      kept_id.push_back(id);
      kept_first.push_back(kept_words.size());
      foreach (lane_words[lane][k])
        kept_words.push_back(lane_words[lane][k]);
    end
  endtask

  // figures come from every whole status section, matched or not
  task automatic record_status(input int slice, input int lane);
    if (lane_words[lane][0][63:60] != KIND_STATUS || lane_words[lane].size() != 3 || slice < 0)
      return;
    status_seen++;
    slice_status_seen[slice] = 1;
    slice_lost_groups[slice] = int'(lane_words[lane][1][15:0]);
    if (int'(lane_words[lane][2][31:16]) > alloc_cycles_max)
      alloc_cycles_max = int'(lane_words[lane][2][31:16]);
  endtask

  // LOST section: stands for the next unseen DATA sections of one slice, from its first lost group on
  task automatic lost_section(input int lane);
    logic [63:0] header;
    logic [63:0] expected_header;
    int count;
    int covered [$];
    int carrier;
    int id;
    int chosen_slice;
    header = lane_words[lane][0];
    count = int'(header[8:0]);
    chosen_slice = -1;
    if (lane_words[lane].size() != 1 || header[59:48] != 0 || header[17:9] != 0 || count == 0) begin
      fail($sformatf("malformed LOST section on lane %0d: header %016h, %0d words", lane, header,
                     lane_words[lane].size()));
      return;
    end
    for (int s = 0; s < 8 && chosen_slice < 0; s++) begin
      covered.delete();
      carrier = -1;
      for (int k = slice_start[s]; k < slice_sections[s].size(); k++) begin
        id = slice_sections[s][k];
        if (section_kind(id) != KIND_DATA || later_variant(id))
          continue;
        expected_header = section_header(id);
        if (covered.size() == 0) begin
          if (section_state[id] == UNSEEN && expected_header[31:24] == header[31:24]
              && expected_header[23:18] == header[23:18])
            covered.push_back(id);
        end else if (covered.size() < count) begin
          if (section_state[id] != UNSEEN)
            break;
          covered.push_back(id);
        end else begin
          carrier = id;
          break;
        end
      end
      // A run at the cap may go on past the groups that its count covers, so its carrier
      // is taken as the next DATA section of the slice that is seen.
      if (covered.size() == count && (count == LOST_COUNT_MAX || (carrier >= 0 && section_eaxc(carrier) == header[47:32]))) begin
        chosen_slice = s;
        lost_section_slice.push_back(s);
        lost_covered_first.push_back(covered[0]);
        lost_covered_count.push_back(count);
        lost_carrier.push_back(count == LOST_COUNT_MAX ? -1 : carrier);
        lost_eaxc.push_back(header[47:32]);
        if (count == LOST_COUNT_MAX)
          capped_runs.push_back(lost_section_slice.size() - 1);
        foreach (covered[i])
          section_state[covered[i]] = LOST;
        advance_start(s);
      end
    end
    if (chosen_slice < 0)
      fail($sformatf("LOST section on lane %0d (header %016h: symbol %0d group %0d, %0d groups) matches no run of expected DATA sections",
                     lane, header, header[31:24], header[23:18], count));
    else begin
      lost_sections_seen++;
      lost_groups_reported += count;
      $display("note cycle %0d: slice %0d reports %0d lost groups from symbol %0d group %0d", cycle,
               chosen_slice, count, header[31:24], header[23:18]);
    end
  endtask

  // a whole section, or the part of one that reset cut, left the egress on this lane
  task automatic close_section(input int lane, input bit cut);
    logic [63:0] header;
    int length;
    int id;
    header = lane_words[lane][0];
    length = lane_words[lane].size();
    if (verbose)
      $display("section cycle %0d lane %0d: kind %0d eAxC %0d symbol %0d group %0d, %0d words, cut %0d", cycle, lane,
               header[63:60], header[47:32], header[31:24], header[23:18], length, cut);
    sections_seen++;
    if (cut)
      sections_cut++;
    if (!cut && int'(header[59:48]) + 1 != length)
      fail($sformatf("section on lane %0d with header %016h has %0d words, its header gives %0d",
                     lane, header, length, int'(header[59:48]) + 1));
    if (!(header[63:60] inside {KIND_DATA, KIND_LOST, KIND_STATUS}))
      fail($sformatf("section on lane %0d starts with %016h, which is no header", lane, header));
    else if (!cut && header[63:60] == KIND_LOST) begin
      if (!loss_mode)
        fail($sformatf("LOST section on lane %0d in a run without +loss: eAxC %0d, symbol %0d, group %0d, %0d groups",
                       lane, header[47:32], header[31:24], header[23:18], header[8:0]));
      lost_section(lane);
    end
    else begin
      id = -1;
      for (int s = 0; s < 8 && id < 0; s++)
        id = find_in_slice(s, lane, cut, 0);
      if (id >= 0)
        record_match(id, lane, cut);
      else begin
        for (int s = 0; s < 8 && id < 0; s++)
          id = find_in_slice(s, lane, cut, 1);
        if (id >= 0) begin
          fail($sformatf("%s on lane %0d is out of order: %0d required sections of its slice ahead of it are unseen",
                         describe(id), lane, unseen_ahead(id)));
          record_match(id, lane, cut);
        end
      end
      if (id < 0) begin
        id = find_nearest(lane);
        if (id < 0)
          fail($sformatf("stray section on lane %0d (cut %0d): header %016h, %0d words, matches no expected section",
                         lane, cut, header, length));
        else begin
          report_mismatch(id, lane, cut);
          section_state[id] = MISMATCHED;
          pass_over_variants(id);
          advance_start(section_slice[id]);
        end
      end
      if (!cut && id >= 0)
        record_status(section_slice[id], lane);
    end
    lane_words[lane].delete();
  endtask

  // The egress still moves beats at the first EGRESS_RESET_DELAY edges that sample rst_n low.
  // Those words belong to the sections in progress, which the reset cuts after the last of
  // these edges. Later beats in the reset are the interface check's to report, not collected.
  always @(posedge clk) begin
    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : 0;

    // whether the egress was inside a section when rst_n fell
    if (reset_acted && reset_edges == 1)
      reset_inside.push_back(lane_words[0].size() != 0 || lane_words[1].size() != 0);

    if (reset_acted && reset_edges <= EGRESS_RESET_DELAY && out_valid === 1'b1 && out_ready === 1'b1)
      for (int lane = 0; lane < 2; lane++)
        if (out_keep[lane] === 1'b1) begin
          lane_words[lane].push_back(out_data[64 * lane +: 64]);
          words_seen++;
          if (out_last[lane] === 1'b1)
            close_section(lane, 0);
        end

    // reset cuts the sections in progress and opens the next epoch
    if (reset_edges == EGRESS_RESET_DELAY) begin
      for (int lane = 0; lane < 2; lane++)
        if (lane_words[lane].size() != 0)
          close_section(lane, 1);
      if (reset_acted)
        egress_epoch++;
    end
    if (reset_edges > EGRESS_RESET_DELAY)
      reset_acted = 1;
  end

  function automatic bit required_done();
    int id;
    for (int s = 0; s < 8; s++)
      for (int k = slice_start[s]; k < slice_sections[s].size(); k++) begin
        id = slice_sections[s][k];
        if (section_state[id] == UNSEEN && !section_optional[id])
          return 0;
      end
    return lane_words[0].size() == 0 && lane_words[1].size() == 0;
  endfunction

  // In a +loss run, a status section must count every DATA section ahead of it that was not
  // seen as lost, and sections must count the DATA and LOST sections sent ahead of it. A LOST
  // section goes just ahead of its carrier, so it counts only if its carrier is ahead of the
  // status section, and a run still open when the status section is built does not.
  task automatic check_loss_status(input int slice, input int index, output int open_covered);
    int id;
    int lost;
    int sent;
    int lost_runs;
    int status_id;
    logic [63:0] word0;
    logic [63:0] word1;
    status_id = slice_sections[slice][index];
    open_covered = -1;
    lost = 0;
    sent = 0;
    for (int k = loss_from[slice]; k < index; k++) begin
      id = slice_sections[slice][k];
      if (section_optional[id] || section_kind(id) != KIND_DATA)
        continue;
      if (section_state[id] == PASSED_OVER || (later_variant(id) && section_state[id] == UNSEEN))
        continue;
      if (section_state[id] == MATCHED || section_state[id] == MISMATCHED)
        sent++;
      else
        lost++;
    end
    lost_runs = 0;
    foreach (lost_section_slice[r])
      if (lost_section_slice[r] == slice && lost_carrier[r] >= 0 && lost_carrier[r] < status_id
          && lost_covered_first[r] >= slice_sections[slice][loss_from[slice]])
        lost_runs++;
    word0 = status_word0[status_id];
    word1 = status_word1[status_id];
    if (int'(word0[15:0]) != lost || int'(word1[15:0]) != sent + lost_runs)
      fail($sformatf("%s: lost_groups %0d and sections %0d, the bench saw %0d lost groups and %0d sections",
                     describe(status_id), word0[15:0], word1[15:0], lost, sent + lost_runs));
    else
      open_covered = index;
  endtask

  task automatic finish(output int missing);
    int id;
    int covered_until [8];
    int status_index;
    bit later_sent;
    missing = 0;
    for (int lane = 0; lane < 2; lane++)
      if (lane_words[lane].size() != 0) begin
        fail($sformatf("lane %0d ends inside a section after %0d words, header %016h", lane,
                       lane_words[lane].size(), lane_words[lane][0]));
        lane_words[lane].delete();
      end

    // A run longer than the LOST count can hold also covers the unseen DATA sections that
    // follow it, up to the next one seen.
    foreach (capped_runs[i]) begin
      int r;
      int s;
      int k;
      r = capped_runs[i];
      s = lost_section_slice[r];
      k = 0;
      while (k < slice_sections[s].size() && slice_sections[s][k] != lost_covered_first[r])
        k++;
      k += lost_covered_count[r];
      while (k < slice_sections[s].size()) begin
        id = slice_sections[s][k];
        if (section_kind(id) == KIND_DATA) begin
          if (section_state[id] != UNSEEN)
            break;
          section_state[id] = LOST;
        end
        k++;
      end
    end

    // open runs of lost groups are accepted only where a later status section counts them
    for (int s = 0; s < 8; s++) begin
      covered_until[s] = -1;
      if (loss_mode)
        for (int k = loss_from[s]; k < slice_sections[s].size(); k++) begin
          id = slice_sections[s][k];
          if (section_kind(id) == KIND_STATUS && section_state[id] == MATCHED && !section_optional[id]) begin
            check_loss_status(s, k, status_index);
            if (status_index > covered_until[s])
              covered_until[s] = status_index;
          end
        end
    end

    for (int s = 0; s < 8; s++)
      for (int k = 0; k < slice_sections[s].size(); k++) begin
        id = slice_sections[s][k];
        if (section_state[id] != UNSEEN || section_optional[id] || later_variant(id))
          continue;
        if (loss_mode && section_kind(id) == KIND_DATA) begin
          later_sent = 0;
          for (int j = k + 1; j < slice_sections[s].size(); j++)
            if (section_kind(slice_sections[s][j]) == KIND_DATA
                && section_state[slice_sections[s][j]] == MATCHED)
              later_sent = 1;
          if (!later_sent && k < covered_until[s])
            continue;
        end
        missing++;
        fail($sformatf("%s never seen", describe(id)));
      end
    check_cut_counts();
  endtask

  // After an input overflow every further beat of the packet is either dropped or hunted, so
  // a status section counts in input_overflows and hunt_beats, besides the model's own counts,
  // exactly the beats from the first drop on of the cut groups of its slice before it, as
  // the variant seen gives them. Which of those beats find the FIFO full depends on when the
  // slice takes its next samples, so each cut group holds its dropped beats only between one
  // and the number of them that can meet a full FIFO.
  task automatic check_cut_counts();
    int slice;
    int groups;
    int beats;
    int most;
    int drops;
    int hunts;
    int seen;
    bit complete;
    string kept;
    logic [63:0] word0;
    logic [63:0] word1;
    foreach (section_first[id]) begin
      if (section_kind(id) != KIND_STATUS || section_length[id] != 3 || !expected[section_first[id] + 1][73]
          || !expected[section_first[id] + 1][74] || section_state[id] != MATCHED)
        continue;
      slice = section_slice[id];
      groups = 0;
      beats = 0;
      most = 0;
      complete = 1;
      kept = "";
      foreach (variant_first[g]) begin
        if (section_slice[variant_first[g]] != slice || variant_first[g] > id
            || section_epoch[variant_first[g]] != section_epoch[id])
          continue;
        seen = variant_seen[g];
        if (seen < 0) begin
          fail($sformatf("%s: no variant of the cut group of section %0d was seen, so its counters are not checked",
                         describe(id), variant_first[g]));
          complete = 0;
          continue;
        end
        groups++;
        beats += int'(section_note[seen][31:16]);
        most += int'(section_note[seen][47:32]);
        kept = {kept, kept == "" ? "" : " ", $sformatf("%0d", section_note[seen][15:0])};
      end
      if (!complete)
        continue;
      word0 = word_value(section_first[id] + 1);
      word1 = word_value(section_first[id] + 2);
      drops = int'(status_word0[id][31:16]) - int'(word0[31:16]);
      hunts = int'(status_word1[id][47:32]) - int'(word1[47:32]);
      $display("cut groups: status section %0d of slice %0d, groups kept %s samples, %0d beats from the first drops on, %0d dropped and %0d hunted (%0d to %0d dropped)",
               id, slice, kept, beats, drops, hunts, groups, most);
      if (groups == 0)
        fail($sformatf("%s counts cut groups, but none of its slice came before it", describe(id)));
      else if (drops + hunts != beats || drops < groups || drops > most)
        fail($sformatf("%s: input_overflows %0d and hunt_beats %0d, but the cut groups add %0d beats to the model's %0d and %0d, %0d to %0d of them to input_overflows",
                       describe(id), status_word0[id][31:16], status_word1[id][47:32], beats, word0[31:16], word1[47:32],
                       groups, most));
    end
  endtask

endmodule
