module segre_rmu_tb;
  import rmu_tb_pkg::*;

  localparam real HCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;
  localparam int LINKS = 4;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real clk_period;
  real clk_start;

  // links
  logic [63:0] link_data [LINKS];
  logic [LINKS-1:0] link_valid;
  logic [LINKS-1:0] link_ready;

  // output
  logic [63:0] merged_data;
  logic merged_valid;
  logic merged_ready;

  // ahb-lite
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;

  // scan
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  segre_rmu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .link0_data   (link_data[0]),
    .link0_valid  (link_valid[0]),
    .link0_ready  (link_ready[0]),
    .link1_data   (link_data[1]),
    .link1_valid  (link_valid[1]),
    .link1_ready  (link_ready[1]),
    .link2_data   (link_data[2]),
    .link2_valid  (link_valid[2]),
    .link2_ready  (link_ready[2]),
    .link3_data   (link_data[3]),
    .link3_valid  (link_valid[3]),
    .link3_ready  (link_ready[3]),
    .merged_data  (merged_data),
    .merged_valid (merged_valid),
    .merged_ready (merged_ready),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // reporting
  string test_name;
  int seed;
  // the simulator does not see the writes of a void class function to module variables, and would fold
  // these to the constants last assigned in the caller; public_flat_rw stops that
  int errors /* verilator public_flat_rw */;

  // clk edge bookkeeping
  longint clk_cycle;
  real posedge_time;
  bit reset_at_posedge;
  int posedges_since_release;

  // link drivers
  typedef struct {
    logic [63:0] word;
    int serial;
    bit pause;
  } link_entry_t;
  link_entry_t link_queue [LINKS][$];
  bit link_resume [LINKS];
  int link_gap_percent [LINKS];
  int link_moved [LINKS];
  int link_last_serial [LINKS];
  bit [LINKS-1:0] link_ready_seen;
  real first_move_time;
  longint first_move_cycle;
  int output_ready_percent;

  // output monitor state
  bit merged_valid_seen;
  logic [63:0] merged_data_seen;
  logic [63:0] partial_words[$];
  logic [63:0] seen_words[$];
  int seen_first[$];
  int seen_last[$];
  int seen_tag[$];
  longint seen_cycle[$];
  real seen_time[$];
  int seen_epoch[$];
  int epoch;
  int epoch_tags[$];
  bit reset_pending;
  int reset_first_serial;
  int seen_at_reset;
  int clean_at_reset;

  // ahb-lite master: drives and samples at the falling edge of hclk
  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [11:0] address;
    bit [31:0] write_data;
    int other_waits;
    bit [31:0] read_data;
    bit response;
    int wait_states;
    bit first_ready;
    bit first_response;
    bit cancel_after_error;
  } ahb_transfer_t;
  ahb_transfer_t ahb_items[$];
  logic data_phase_ours;
  logic other_ready;

  // the master runs as one process, and callers queue their transfers in ahb_items
  int ahb_requested;
  int ahb_completed;
  bit ahb_start_now;

  // generated traffic
  link_entry_t stage [LINKS][$];
  int next_serial /* verilator public_flat_rw */;
  int next_tag /* verilator public_flat_rw */;
  int serial_tag [int];
  logic [63:0] sent_word[$];
  int sent_serial[$];
  int sent_link[$];
  int sent_order[$];
  int sent_words [int][LINKS];

  // counter effect of a generated event with every link taking part
  longint expected_counters [COUNTER_COUNT];

  // link enables as the core should have applied them
  typedef enum int {LINK_ACTIVE, LINK_DISABLED, LINK_JOINING, LINK_UNKNOWN} link_state_t;
  link_state_t link_state [LINKS];

  // checks and generated traffic; a class keeps Verilator from copying each function into every
  // caller, which makes the model too large to compile
  class bench;

    static function automatic void fail(string message);
      errors++;
      if (errors <= 60)
        $display("FAIL %t: %s", $realtime, message);
      if (errors == 60)
        $display("FAIL further failures are not printed");
    endfunction

    static function automatic void expect_equal(string what, longint expected, longint seen);
      if (expected != seen)
        fail($sformatf("%s: expected 0x%0h (%0d), seen 0x%0h (%0d)", what, expected, expected, seen, seen));
    endfunction

    // keeps a testbench edge away from a clock edge, so no event races the clocks
    static function automatic bit near_edge(real time_ns);
      real phase;
      real half;
      half = clk_period / 2.0;
      phase = time_ns - clk_start - $floor((time_ns - clk_start) / half) * half;
      if (phase < 0.05 || phase > half - 0.05)
        return 1;
      phase = time_ns - $floor(time_ns / (HCLK_PERIOD / 2.0)) * (HCLK_PERIOD / 2.0);
      return phase < 0.05 || phase > HCLK_PERIOD / 2.0 - 0.05;
    endfunction

    static function automatic real clear_time(real time_ns, real length_ns);
      real result;
      result = time_ns;
      while (near_edge(result) || near_edge(result + length_ns))
        result += 0.137;
      return result;
    endfunction

    // event assembly and checks that hold for every event
    static function automatic void take_output(logic [63:0] word);
      partial_words.push_back(word);
      if (output_kind(word) == 3)
        fail($sformatf("output word %h has kind 3", word));
      if (output_kind(word) == KIND_END)
        finish_event();
    endfunction

    static function automatic void finish_event();
      logic [63:0] last;
      int tag;
      box_queue_t module_boxes [16];
      int module_full [16];
      int module_last_row [16];

      last = partial_words[partial_words.size() - 1];
      tag = word_tag(last);
      if (last[55:52] != 4'd0 || last[13:0] != 14'd0)
        fail($sformatf("end-of-event word %h: module and low bits must be 0", last));
      if (output_count(last) != partial_words.size() - 1)
        fail($sformatf("end-of-event word of tag %0d counts %0d words, %0d were sent",
                       tag, output_count(last), partial_words.size() - 1));
      foreach (module_full[m]) begin
        module_full[m] = 0;
        module_last_row[m] = -1;
      end

      for (int i = 0; i < partial_words.size() - 1; i++) begin
        logic [63:0] word;
        box_t box;
        int module_number;
        word = partial_words[i];
        box = output_box(word);
        module_number = word_module(word);
        if (word_tag(word) != tag)
          fail($sformatf("word %h of tag %0d inside the event of tag %0d", word, word_tag(word), tag));
        if (word[13:0] != 14'd0)
          fail($sformatf("output word %h: bits 13:0 must be 0", word));
        if (output_kind(word) == KIND_FULL) begin
          module_full[module_number]++;
          if (!same_box(box, '{0, ROWS - 1, 0, COLUMNS - 1}))
            fail($sformatf("full-readout word %h does not cover the module", word));
        end else if (output_kind(word) == KIND_RECTANGLE) begin
          if (box.row_start > box.row_end || box.row_end >= ROWS || box.column_start > box.column_end)
            fail($sformatf("rectangle word %h has bounds %s", word, box_text(box)));
          if (box.row_end < module_last_row[module_number])
            fail($sformatf("tag %0d module %0d: rectangle ending at row %0d sent after one ending at row %0d",
                           tag, module_number, box.row_end, module_last_row[module_number]));
          module_last_row[module_number] = box.row_end;
          module_boxes[module_number].push_back(box);
        end
      end

      for (int m = 0; m < 16; m++) begin
        if (module_full[m] > 0 && (module_full[m] > 1 || module_boxes[m].size() > 0))
          fail($sformatf("tag %0d module %0d: %0d full-readout words and %0d rectangles",
                         tag, m, module_full[m], module_boxes[m].size()));
        if (module_boxes[m].size() > 0)
          if (!same_box_set(module_boxes[m], canonical_boxes(module_boxes[m])))
            fail($sformatf("tag %0d module %0d: the %0d rectangles are not the canonical set of their union",
                           tag, m, module_boxes[m].size()));
      end

      foreach (epoch_tags[i])
        if (epoch_tags[i] == tag)
          fail($sformatf("second end-of-event word for tag %0d", tag));
      epoch_tags.push_back(tag);
      if (epoch_tags.size() > 64)
        void'(epoch_tags.pop_front());

      seen_first.push_back(seen_words.size());
      foreach (partial_words[i])
        seen_words.push_back(partial_words[i]);
      seen_last.push_back(seen_words.size() - 1);
      seen_tag.push_back(tag);
      seen_cycle.push_back(clk_cycle);
      seen_time.push_back(posedge_time);
      seen_epoch.push_back(epoch);
      partial_words.delete();
    endfunction

    static function automatic word_queue_t seen_event(int index);
      word_queue_t words;
      for (int i = seen_first[index]; i <= seen_last[index]; i++)
        words.push_back(seen_words[i]);
      return words;
    endfunction

    static function automatic void check_module_cycles(string label, longint value);
      if (value > MODULE_CYCLES_LIMIT)
        fail($sformatf("%s: MODULE_CYCLES_MAX %0d exceeds %0d", label, value, MODULE_CYCLES_LIMIT));
    endfunction

    static function automatic void report(string message);
      if (message != "")
        fail(message);
    endfunction

    static function automatic void check_words(string label, word_queue_t expected, word_queue_t seen);
      report(compare_words(label, expected, seen));
    endfunction

    static function automatic void check_event(string label, int index, int serial,
                                               int prefix [LINKS] = '{-1, -1, -1, -1});
      check_words(label, expected_generated(serial, prefix), seen_event(index));
    endfunction

    static function automatic ahb_transfer_t transfer(bit write, bit [11:0] address, bit [31:0] write_data = 0,
                                                      bit [2:0] size = 3'd2, bit [1:0] trans = 2'b10,
                                                      bit select = 1'b1, int other_waits = 0);
      ahb_transfer_t item;
      item.select = select;
      item.trans = trans;
      item.write = write;
      item.size = size;
      item.address = address;
      item.write_data = write_data;
      item.other_waits = other_waits;
      item.read_data = 0;
      item.response = 0;
      item.wait_states = 0;
      item.first_ready = 0;
      item.first_response = 0;
      item.cancel_after_error = 0;
      return item;
    endfunction

    static function automatic bit erring(ahb_transfer_t item);
      bit word;
      word = item.size == 3'd2 && item.address[1:0] == 2'b00;
      return item.select && item.trans[1] && (!word || (item.write && !writable(item.address)));
    endfunction

    static function automatic void check_response(ahb_transfer_t item);
      string what;
      what = $sformatf("%s 0x%03h size %0d trans %0d", item.write ? "write" : "read", item.address,
                       item.size, item.trans);
      if (!item.select)
        return;
      if (erring(item)) begin
        if (item.wait_states != 1 || item.first_ready || !item.first_response || !item.response)
          fail($sformatf("%s: expected two-cycle ERROR, seen %0d waits, first ready %b resp %b, last resp %b",
                         what, item.wait_states, item.first_ready, item.first_response, item.response));
      end else if (item.wait_states != 0 || item.response) begin
        fail($sformatf("%s: expected OKAY with no wait state, seen %0d wait states and resp %b",
                       what, item.wait_states, item.response));
      end
    endfunction

    static function automatic void compare_log(string label, int_queue_t expected, int_queue_t seen);
      if (expected.size() != seen.size())
        fail($sformatf("%s: expected %0d log entries, seen %0d", label, expected.size(), seen.size()));
      for (int i = 0; i < expected.size() && i < seen.size(); i++)
        if (expected[i] != seen[i]) begin
          fail($sformatf("%s: log entry %0d expected %08h, seen %08h", label, i, expected[i], seen[i]));
          break;
        end
    endfunction

    // the first ordered entries in order, the rest in any order
    static function automatic void compare_log_tail(string label, int_queue_t expected, int_queue_t seen,
                                                    int ordered);
      int_queue_t expected_tail;
      int_queue_t seen_tail;
      if (expected.size() != seen.size()) begin
        fail($sformatf("%s: expected %0d log entries, seen %0d", label, expected.size(), seen.size()));
        return;
      end
      for (int i = 0; i < seen.size(); i++) begin
        if (i >= ordered) begin
          expected_tail.push_back(expected[i]);
          seen_tail.push_back(seen[i]);
        end else if (expected[i] != seen[i]) begin
          fail($sformatf("%s: log entry %0d expected %08h, seen %08h", label, i, expected[i], seen[i]));
          return;
        end
      end
      expected_tail.sort();
      seen_tail.sort();
      foreach (expected_tail[i])
        if (expected_tail[i] != seen_tail[i]) begin
          fail($sformatf("%s: log entries from %0d on: %08h expected and not seen", label, ordered,
                         expected_tail[i]));
          return;
        end
    endfunction

    // rois of a generated event; prefix[link] < 0 keeps all of that link's rois
    static function automatic word_queue_t generated_rois(int serial, int prefix [LINKS]);
      word_queue_t rois;
      foreach (sent_serial[i])
        if (sent_serial[i] == serial && (prefix[sent_link[i]] < 0 || sent_order[i] < prefix[sent_link[i]]))
          rois.push_back(sent_word[i]);
      return rois;
    endfunction

    static function automatic word_queue_t expected_generated(int serial, int prefix [LINKS] = '{-1, -1, -1, -1});
      return expected_event(serial_tag[serial], generated_rois(serial, prefix));
    endfunction

    static function automatic void account_event(int serial, int prefix [LINKS] = '{-1, -1, -1, -1});
      word_queue_t rois;
      word_queue_t words;
      int module_count [16];
      rois = generated_rois(serial, prefix);
      words = expected_event(serial_tag[serial], rois);
      foreach (module_count[m])
        module_count[m] = 0;
      foreach (rois[i]) begin
        box_t box;
        if (clip_roi(rois[i], box))
          module_count[word_module(rois[i])]++;
        else
          expected_counters[CLIP_DROPS]++;
      end
      foreach (module_count[m]) begin
        expected_counters[ROIS] += module_count[m] > MODULE_ROIS ? MODULE_ROIS : module_count[m];
        expected_counters[OVERFLOW_DROPS] += module_count[m] > MODULE_ROIS ? module_count[m] - MODULE_ROIS : 0;
      end
      expected_counters[EVENTS]++;
      expected_counters[RECTANGLES] += words.size() - 1;
    endfunction

    // strict comparison of seen events against generated ones
    static function automatic void check_generated(int first_seen, int first_serial, int last_serial, string label,
                                                   bit account = 1);
      for (int serial = first_serial; serial <= last_serial; serial++) begin
        int index;
        index = first_seen + serial - first_serial;
        if (index >= seen_count()) begin
          fail($sformatf("%s: event of tag %0d was not seen", label, serial_tag[serial]));
          return;
        end
        if (seen_tag[index] != serial_tag[serial])
          fail($sformatf("%s: expected the event of tag %0d, seen tag %0d", label, serial_tag[serial],
                         seen_tag[index]));
        check_event($sformatf("%s tag %0d", label, serial_tag[serial]), index, serial);
        if (account)
          account_event(serial);
      end
    endfunction

    // an event that may have lost rois
    static function automatic void check_relaxed(int index, int serial, string label);
      int prefix [LINKS];
      prefix = '{-1, -1, -1, -1};
      report(check_subset($sformatf("%s tag %0d", label, serial_tag[serial]), seen_event(index),
                          generated_rois(serial, prefix)));
    endfunction

    // sparse events: the leading rois of each link that the event kept
    static function automatic void event_prefix(int index, int serial, string label, output int kept [LINKS]);
      word_queue_t rois;
      int_queue_t links;
      int_queue_t orders;
      foreach (sent_serial[i])
        if (sent_serial[i] == serial) begin
          rois.push_back(sent_word[i]);
          links.push_back(sent_link[i]);
          orders.push_back(sent_order[i]);
        end
      report(kept_prefix($sformatf("%s tag %0d", label, serial_tag[serial]), seen_event(index), rois, links, orders,
                         kept));
    endfunction

    static function automatic void stage_box(int link, int module_number, int row_start, int row_end,
                                             int column_start, int column_end);
      stage_roi(link, junk_roi(next_tag, module_number, row_start, row_end, column_start, column_end));
    endfunction

    // an roi of ordinary size, sometimes off the module
    static function automatic void stage_random(int link, int module_number = -1, bit in_range = 0);
      int row_start;
      int column_start;
      int module_used;
      module_used = module_number < 0 ? int'($urandom_range(15)) : module_number;
      row_start = int'($urandom_range(800)) - 20;
      column_start = int'($urandom_range(270)) - 10;
      if (in_range) begin
        row_start = int'($urandom_range(700));
        column_start = int'($urandom_range(230));
      end
      if (!in_range && $urandom_range(19) == 0)
        stage_box(link, module_used, row_start, row_start - 1 - int'($urandom_range(5)), column_start,
                  column_start + 3);
      else
        stage_box(link, module_used, row_start, row_start + int'($urandom_range(99)),
                  column_start, column_start + int'($urandom_range(59)));
    endfunction

    // rois that neither overlap nor touch, so each leaves as its own rectangle
    static function automatic void stage_sparse(int link, int count);
      for (int k = 0; k < count; k++) begin
        int row_start;
        int column_start;
        row_start = 24 * (k / 4) + int'($urandom_range(5));
        column_start = int'($urandom_range(200));
        stage_box(link, 4 * link + k % 4, row_start, row_start + int'($urandom_range(15)),
                  column_start, column_start + int'($urandom_range(54)));
      end
    endfunction

    // narrow strips that never touch, each starting and ending on its own row, so every run stays open
    // until its strip ends. The last strip ends first.
    static function automatic void stage_comb(int module_number, int count);
      for (int k = 0; k < count; k++)
        stage_box(k % LINKS, module_number, 3 * k, 300 - 5 * k, 16 * k + 4, 16 * k + 12);
    endfunction

    // ten strips, then an roi that starts inside the last strip and reaches past its end
    static function automatic void stage_widened(int module_number);
      for (int k = 0; k < 10; k++)
        stage_box(k % LINKS, module_number, k, 200, 16 * k + 4, 16 * k + 12);
      stage_box(2, module_number, 50, 120, 150, 158);
    endfunction

    // a wide roi with smaller ones inside that end first, so the module sends one rectangle, at its end.
    // With late_drop, a narrower roi loaded later ends on the same row and is removed last.
    static function automatic void stage_nested(int module_number, int inner, bit late_drop);
      stage_box(0, module_number, 0, 99, 10, 200);
      for (int i = 0; i < inner; i++)
        stage_box(1, module_number, 10 + i, 50 + i, 20 + 10 * i, 25 + 10 * i);
      if (late_drop)
        stage_box(2, module_number, 5, 99, 30, 40);
    endfunction

    // a short wide roi over single columns that outlive it
    static function automatic void stage_columns(int module_number, int columns);
      stage_box(0, module_number, 0, 10, 0, 255);
      for (int i = 0; i < columns; i++)
        stage_box(1, module_number, 0, 20, 8 * i + 3, 8 * i + 3);
    endfunction

    // moves the staged words to the links, each link closing with an end-of-event word
    static function automatic int commit_event(bit [LINKS-1:0] send = '1, bit [LINKS-1:0] pause_before_end = '0);
      int serial;
      serial = next_serial;
      next_serial++;
      serial_tag[serial] = next_tag;
      for (int link = 0; link < LINKS; link++) begin
        int order;
        order = 0;
        sent_words[serial][link] = 0;
        if (!send[link]) begin
          stage[link].delete();
          continue;
        end
        foreach (stage[link][i]) begin
          link_entry_t entry;
          entry = stage[link][i];
          entry.serial = serial;
          link_queue[link].push_back(entry);
          if (!entry.pause) begin
            sent_word.push_back(entry.word);
            sent_serial.push_back(serial);
            sent_link.push_back(link);
            sent_order.push_back(order);
            order++;
            sent_words[serial][link]++;
          end
        end
        stage[link].delete();
        if (pause_before_end[link])
          link_queue[link].push_back('{64'd0, serial, 1'b1});
        begin
          logic [63:0] word;
          word = end_word(next_tag);
          word[55:52] = 4'($urandom);
          word[47:0] = {$urandom, 16'($urandom)};
          link_queue[link].push_back('{word, serial, 1'b0});
          sent_words[serial][link]++;
        end
      end
      next_tag = (next_tag + 1) % 256;
      return serial;
    endfunction

    static function automatic logic [63:0] junk_roi(int tag, int module_number, int row_start, int row_end,
                                                    int column_start, int column_end);
      logic [63:0] word;
      word = roi_word(tag, module_number, row_start, row_end, column_start, column_end);
      word[50:48] = 3'($urandom);
      return word;
    endfunction

    static function automatic int serial_of(int tag, int first_serial, int last_serial);
      for (int serial = first_serial; serial <= last_serial; serial++)
        if (serial_tag[serial] == tag)
          return serial;
      return -1;
    endfunction

    // model-generated cases
    static function automatic bit load_case(string name, output word_queue_t links [LINKS],
                                            output word_queue_t expected,
                                            output longint counters [6]);
      int count;
      word_queue_t values;
      for (int link = 0; link < LINKS; link++) begin
        string path;
        path = $sformatf("tests/cases/%s/link%0d.hex", name, link);
        count = read_case_file(path, links[link]);
        if (count < 0) begin
          fail($sformatf("case %s: cannot read %s", name, path));
          return 0;
        end
        if (count != links[link].size())
          fail($sformatf("case %s: %s announces %0d words and holds %0d", name, path, count, links[link].size()));
      end
      count = read_case_file($sformatf("tests/cases/%s/expect.hex", name), expected);
      if (count < 0) begin
        fail($sformatf("case %s: cannot read expect.hex", name));
        return 0;
      end
      if (count != expected.size())
        fail($sformatf("case %s: expect.hex announces %0d words and holds %0d", name, count, expected.size()));

      // counters.hex has no count line
      count = read_case_file($sformatf("tests/cases/%s/counters.hex", name), values);
      if (count < 0) begin
        fail($sformatf("case %s: cannot read counters.hex", name));
        return 0;
      end
      values.push_front(64'(count));
      if (values.size() != 6) begin
        fail($sformatf("case %s: counters.hex holds %0d values, expected 6", name, values.size()));
        return 0;
      end
      foreach (counters[i])
        counters[i] = longint'(values[i]);
      return 1;
    endfunction

    static function automatic void restart_events();
      partial_words.delete();
      epoch_tags.delete();
    endfunction

    static function automatic void clear_expected_counters();
      foreach (expected_counters[i])
        expected_counters[i] = 0;
    endfunction

  endclass

  function automatic int seen_count();
    return seen_tag.size();
  endfunction

  function automatic bit links_idle();
    for (int link = 0; link < LINKS; link++)
      if (link_queue[link].size() > 0 || link_valid[link])
        return 0;
    return 1;
  endfunction

  function automatic int log_entry(int kind, int tag, int module_number, int link, int open_tag);
    return int'({4'(kind), 8'(tag), 4'(module_number), 4'(link), 4'd0, 8'(open_tag)});
  endfunction

  function automatic void stage_roi(int link, logic [63:0] word);
    stage[link].push_back('{word, -1, 1'b0});
  endfunction

  function automatic void queue_pause(int link);
    link_queue[link].push_back('{64'd0, -1, 1'b1});
  endfunction

  function automatic int roi_count(int serial, int link);
    return sent_words[serial][link] - 1;
  endfunction

  function automatic void set_gaps(int percent, bit random_each = 0);
    for (int link = 0; link < LINKS; link++)
      link_gap_percent[link] = random_each ? int'($urandom_range(percent)) : percent;
  endfunction

  // clocks
  // the run selection sets clk_start at time 0, possibly after this block has started, so it is read
  // half a nanosecond later. The resets are placed clear of the clock edges that it gives.
  initial begin
    clk = 1'b0;
    #0.5;
    #(clk_start - 0.5);
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end
  end

  always @(posedge clk) begin
    clk_cycle++;
    posedge_time = $realtime;
    reset_at_posedge = !rst_n;
    if (!rst_n)
      posedges_since_release = 0;
    else if (posedges_since_release < 1000)
      posedges_since_release++;
  end

  always @(negedge clk) begin
    // links: a word moved at the last rising edge when valid and ready were both high
    for (int link = 0; link < LINKS; link++) begin
      bit moved;
      moved = link_valid[link] && link_ready_seen[link] && !reset_at_posedge;
      if (moved) begin
        link_entry_t entry;
        entry = link_queue[link].pop_front();
        link_moved[link]++;
        link_last_serial[link] = entry.serial;
        if (first_move_time < 0.0) begin
          first_move_time = posedge_time;
          first_move_cycle = clk_cycle;
        end
      end
      link_ready_seen[link] = link_ready[link];

      if (!link_valid[link] || moved) begin
        if (link_queue[link].size() > 0 && link_queue[link][0].pause && link_resume[link]) begin
          void'(link_queue[link].pop_front());
          link_resume[link] = 1'b0;
        end
        if (link_queue[link].size() > 0 && !link_queue[link][0].pause &&
            $urandom_range(99) >= link_gap_percent[link]) begin
          link_valid[link] = 1'b1;
          link_data[link] = link_queue[link][0].word;
        end else begin
          link_valid[link] = 1'b0;
          link_data[link] = {$urandom, $urandom};
        end
      end
    end

    // output
    begin
      bit moved;
      moved = merged_valid_seen && merged_ready && !reset_at_posedge;
      if (moved)
        bench::take_output(merged_data_seen);
      if (merged_valid_seen && !moved && !reset_at_posedge && rst_n &&
          (merged_valid !== 1'b1 || merged_data !== merged_data_seen))
        bench::fail($sformatf("merged word %h changed before it moved: now valid %b data %h", merged_data_seen,
                              merged_valid, merged_data));
      merged_valid_seen = merged_valid === 1'b1;
      merged_data_seen = merged_data;
      merged_ready = $urandom_range(99) < output_ready_percent;
    end

    // core reset: ports quiet until the release has passed two flops
    if (!rst_n || (posedges_since_release <= 2 && !scan_mode)) begin
      if (link_ready !== '0)
        bench::fail($sformatf("link ready 0x%h while rst_n is low or not yet synchronized (%0d edges after release)",
                              link_ready, posedges_since_release));
      if (merged_valid !== 1'b0)
        bench::fail($sformatf("merged_valid %b while rst_n is low or not yet synchronized (%0d edges after release)",
                              merged_valid, posedges_since_release));
    end

    if (scan_out !== 8'd0)
      bench::fail($sformatf("scan_out 0x%h in functional use", scan_out));

    // a core reset ends the event that was leaving, once the words moved before it are in
    if (reset_pending) begin
      seen_at_reset = seen_count();
      clean_at_reset = clean_serial_now(reset_first_serial);
      bench::restart_events();
      epoch++;
      reset_pending = 1'b0;
    end
  end

  // a core reset ends the event that was leaving
  always @(negedge rst_n)
    reset_pending = 1'b1;

  function automatic int clean_serial_now(int first_serial);
    int clean;
    clean = first_serial;
    for (int link = 0; link < LINKS; link++)
      if (link_last_serial[link] >= first_serial && link_last_serial[link] + 1 > clean)
        clean = link_last_serial[link] + 1;
    return clean;
  endfunction

  assign hready = data_phase_ours ? hreadyout : other_ready;

  initial begin
    int address_index;
    int data_index;
    int data_cycles;
    int other_left;
    bit ready_now;

    ahb_requested = 0;
    ahb_completed = 0;
    forever begin
      wait (ahb_requested != ahb_completed);
      address_index = 0;
      data_index = -1;
      data_cycles = 0;
      other_left = 0;
      if (!ahb_start_now)
        @(negedge hclk);

      while (data_index >= 0 || address_index < ahb_items.size()) begin
        // address phase
        if (address_index < ahb_items.size()) begin
          // a master may turn the address phase held through an ERROR's first cycle into IDLE in its second
          if (ahb_items[address_index].cancel_after_error && data_index >= 0 && data_cycles == 1 &&
              !ahb_items[data_index].first_ready && ahb_items[data_index].first_response)
            ahb_items[address_index].trans = 2'b00;
          hsel = ahb_items[address_index].select;
          htrans = ahb_items[address_index].trans;
          hwrite = ahb_items[address_index].write;
          hsize = ahb_items[address_index].size;
          haddr = ahb_items[address_index].address;
        end else begin
          hsel = 1'b0;
          htrans = 2'b00;
          hwrite = 1'b0;
          hsize = 3'd2;
          haddr = 12'($urandom);
        end

        // data phase
        if (data_index >= 0) begin
          data_phase_ours = ahb_items[data_index].select;
          other_ready = other_left == 0;
          hwdata = ahb_items[data_index].write ? ahb_items[data_index].write_data : $urandom;
        end else begin
          data_phase_ours = 1'b0;
          other_ready = 1'b1;
          hwdata = $urandom;
        end

        #0.1;
        ready_now = hready;
        if (data_index >= 0 && ahb_items[data_index].select) begin
          data_cycles++;
          if (data_cycles == 1) begin
            ahb_items[data_index].first_ready = hreadyout;
            ahb_items[data_index].first_response = hresp;
          end
          if (!hreadyout)
            ahb_items[data_index].wait_states++;
          ahb_items[data_index].read_data = hrdata;
          ahb_items[data_index].response = hresp;
        end

        @(negedge hclk);
        if (ready_now) begin
          if (data_index >= 0)
            bench::check_response(ahb_items[data_index]);
          if (address_index < ahb_items.size()) begin
            data_index = address_index;
            address_index++;
            data_cycles = 0;
            other_left = ahb_items[data_index].select ? 0 : ahb_items[data_index].other_waits;
          end else begin
            data_index = -1;
          end
        end else if (data_index >= 0 && !ahb_items[data_index].select && other_left > 0) begin
          other_left--;
        end
        if (data_cycles > 20) begin
          bench::fail("AHB transfer did not complete within 20 cycles");
          break;
        end
      end

      hsel = 1'b0;
      htrans = 2'b00;
      data_phase_ours = 1'b0;
      other_ready = 1'b1;
      ahb_completed++;
    end
  end

  // the fabric side must be quiet while hresetn is low
  always @(negedge hclk)
    if (!hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0))
      bench::fail($sformatf("during hresetn: hreadyout %b hresp %b hrdata %h", hreadyout, hresp, hrdata));

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", errors);
    $finish;
  endtask

  task automatic ahb_execute(bit start_now = 0);
    if (ahb_requested != ahb_completed)
      bench::fail("two processes drive the AHB master at once");
    ahb_start_now = start_now;
    ahb_requested++;
    wait (ahb_completed == ahb_requested);
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    ahb_items = '{};
    ahb_items.push_back(bench::transfer(1, address, data));
    ahb_execute();
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    ahb_items = '{};
    ahb_items.push_back(bench::transfer(0, address));
    ahb_execute();
    data = ahb_items[0].read_data;
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string label = "");
    bit [31:0] data;
    ahb_read(address, data);
    if (data != expected)
      bench::fail($sformatf("%sregister 0x%03h: expected 0x%08h, seen 0x%08h", label, address, expected, data));
  endtask

  // waits
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_events(int total, int limit, string label);
    int waited;
    waited = 0;
    while (seen_count() < total && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (seen_count() < total)
      bench::fail($sformatf("%s: %0d events seen after %0d cycles, expected %0d", label, seen_count(), limit, total));
  endtask

  task automatic wait_quiet(int quiet_cycles, int limit, string label);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < limit) begin
      @(negedge clk);
      waited++;
      if (!links_idle() || merged_valid === 1'b1 || partial_words.size() > 0)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < quiet_cycles)
      bench::fail($sformatf("%s: not quiet after %0d cycles (%0d events, %0d words pending, queues %0d %0d %0d %0d)",
                            label, limit, seen_count(), partial_words.size(), link_queue[0].size(),
                            link_queue[1].size(), link_queue[2].size(), link_queue[3].size()));
  endtask

  task automatic resume_link(int link);
    link_resume[link] = 1'b1;
  endtask

  // held event: every link stops ahead of its end-of-event word, so the event stays open and words
  // behind it are dropped from any link
  function automatic bit held_idle();
    for (int link = 0; link < LINKS; link++)
      if (link_queue[link].size() > 2 || link_valid[link])
        return 0;
    return 1;
  endfunction

  task automatic wait_held(int quiet_cycles, int limit, string label);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < quiet_cycles && waited < limit) begin
      @(negedge clk);
      waited++;
      if (!held_idle() || merged_valid === 1'b1 || partial_words.size() > 0)
        quiet = 0;
      else
        quiet++;
    end
    if (quiet < quiet_cycles)
      bench::fail($sformatf("%s: the held event's links still busy after %0d cycles (queues %0d %0d %0d %0d)",
                            label, limit, link_queue[0].size(), link_queue[1].size(), link_queue[2].size(),
                            link_queue[3].size()));
  endtask

  task automatic hold_event(output int serial, input string label);
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 1);
    serial = bench::commit_event(4'hF, 4'hF);
    wait_held(40, 2000, label);
  endtask

  // queued ahead of the held pause and end-of-event word
  function automatic void send_held(int link, logic [63:0] word);
    link_queue[link].insert(link_queue[link].size() - 2, '{word, -1, 1'b0});
  endfunction

  task automatic release_event(int serial, string label);
    int first_seen;
    first_seen = seen_count();
    for (int link = 0; link < LINKS; link++)
      resume_link(link);
    wait_events(first_seen + 1, 4000, label);
    wait_quiet(50, 4000, label);
    if (seen_count() > first_seen)
      bench::check_event(label, first_seen, serial);
  endtask

  // a tag may come again once the links restart their count
  function automatic void forget_tag(int tag);
    for (int i = epoch_tags.size() - 1; i >= 0; i--)
      if (epoch_tags[i] == tag)
        epoch_tags.delete(i);
  endfunction

  // counters through the snapshot
  task automatic settle_snapshot();
    wait_cycles(40);
    repeat (12) @(negedge hclk);
  endtask

  task automatic read_counters(output longint values [COUNTER_COUNT], input string label = "counter read");
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      bit [31:0] data;
      ahb_read(ADDR_EVENTS + 12'(4 * i), data);
      values[i] = data;
    end
    bench::check_module_cycles(label, values[MODULE_CYCLES_MAX]);
  endtask

  // the longest module since the last core reset, read once a test has drained
  task automatic final_module_cycles();
    bit [31:0] data;
    settle_snapshot();
    ahb_read(ADDR_MODULE_CYCLES_MAX, data);
    bench::check_module_cycles({"end of test ", test_name}, data);
  endtask

  task automatic read_log(output int_queue_t entries);
    bit [31:0] data;
    entries = '{};
    for (int i = 0; i < 20; i++) begin
      ahb_read(ADDR_LOG_DATA, data);
      if (data == 0)
        break;
      entries.push_back(int'(data));
    end
  endtask

  // resets
  task automatic core_reset_at(real delay_ns, real length_ns = RESET_LENGTH);
    real start;
    start = bench::clear_time($realtime + delay_ns, length_ns);
    #(start - $realtime);
    rst_n = 1'b0;
    #0.01;
    if (link_ready !== '0 || merged_valid !== 1'b0)
      bench::fail($sformatf("rst_n asserted: link ready 0x%h merged_valid %b", link_ready, merged_valid));
    #(length_ns - 0.01);
    rst_n = 1'b1;
  endtask

  // hresetn falls and rises at the falling edge of hclk, as the fabric releases it on hclk
  task automatic fabric_reset(int cycles = 4);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // clk edges from the release of rst_n to linkN_ready
  task automatic ready_after_release(output int edges);
    core_reset_at(5.0 + $urandom_range(1000) / 100.0);
    edges = -1;
    repeat (20) begin
      @(negedge clk);
      if (link_ready !== '0) begin
        edges = posedges_since_release;
        break;
      end
    end
  endtask

  task automatic startup();
    rst_n = 1'b1;
    hresetn = 1'b1;
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #200;
    @(negedge hclk);
    hresetn = 1'b1;
    #(bench::clear_time($realtime + 3.0 + $urandom_range(1000) / 100.0, 0.0) - $realtime);
    rst_n = 1'b1;
    #600;
  endtask

  task automatic check_counters(string label, bit [COUNTER_COUNT-1:0] which = 11'h3FF);
    longint values [COUNTER_COUNT];
    settle_snapshot();
    read_counters(values);
    for (int i = 0; i < COUNTER_COUNT; i++)
      if (which[i] && values[i] != expected_counters[i])
        bench::fail($sformatf("%s: %s expected %0d, seen %0d", label, counter_name(i), expected_counters[i],
                              values[i]));
  endtask

  task automatic play_case(string name, int gap_percent, int ready_percent, bit workload = 0);
    word_queue_t links [LINKS];
    word_queue_t expected;
    longint counters [6];
    longint values [COUNTER_COUNT];
    int events;
    int full_modules;
    int first_seen;
    int offset;
    int_queue_t entries;
    int logged;

    if (!bench::load_case(name, links, expected, counters))
      return;
    events = 0;
    full_modules = 0;
    foreach (expected[i]) begin
      if (output_kind(expected[i]) == KIND_END)
        events++;
      if (output_kind(expected[i]) == KIND_FULL)
        full_modules++;
    end

    // every case starts from a core reset, so its tags are fresh
    if (!workload) begin
      core_reset_at(5.0 + $urandom_range(1000) / 100.0);
      #600;
    end
    set_gaps(gap_percent, gap_percent > 0);
    output_ready_percent = ready_percent;
    first_seen = seen_count();
    first_move_time = -1.0;
    for (int link = 0; link < LINKS; link++)
      foreach (links[link][i])
        link_queue[link].push_back('{links[link][i], -1, 1'b0});

    wait_events(first_seen + events, 3000 * events + 20000, $sformatf("case %s", name));
    wait_quiet(400, 20000, $sformatf("case %s", name));
    if (seen_count() != first_seen + events)
      bench::fail($sformatf("case %s: expected %0d events, seen %0d", name, events, seen_count() - first_seen));
    if (seen_count() > first_seen)
      $display("case %s: %0d events, %0d output words, %0d ns", name, seen_count() - first_seen,
               seen_words.size() - seen_first[first_seen], longint'($realtime));

    // words, event by event
    offset = 0;
    for (int index = first_seen; index < seen_count() && offset < expected.size(); index++) begin
      word_queue_t want;
      word_queue_t seen;
      seen = bench::seen_event(index);
      while (offset < expected.size()) begin
        want.push_back(expected[offset]);
        offset++;
        if (output_kind(want[want.size() - 1]) == KIND_END)
          break;
      end
      bench::check_words($sformatf("case %s event %0d (tag %0d)", name, index - first_seen, seen_tag[index]), want,
                         seen);
    end

    if (workload) begin
      longint longest;
      longest = 0;
      for (int index = first_seen + 2; index < seen_count(); index++)
        if (seen_cycle[index] - seen_cycle[index - 1] > longest)
          longest = seen_cycle[index] - seen_cycle[index - 1];
      $display("FIGURE dense_start_ns %0d", longint'(first_move_time));
      $display("FIGURE dense_end_ns %0d", longint'(seen_time[seen_count() - 1]) + 1);
      $display("FIGURE event_cycles %0d", longest);
      if (longest > 2640)
        bench::fail($sformatf("case %s: %0d clk cycles between end-of-event words, goal 2640", name, longest));
    end

    // counters
    settle_snapshot();
    read_counters(values, $sformatf("case %s", name));
    for (int i = 0; i < 6; i++)
      bench::expect_equal($sformatf("case %s %s", name, counter_name(i)), counters[i], values[i]);
    bench::expect_equal($sformatf("case %s RECTANGLES", name), expected.size() - events, values[RECTANGLES]);
    bench::expect_equal($sformatf("case %s DISABLED_DISCARDS", name), 0, values[DISABLED_DISCARDS]);
    bench::expect_equal($sformatf("case %s TIMEOUTS", name), 0, values[TIMEOUTS]);
    logged = int'(counters[TAG_AHEAD] + counters[TAG_BEHIND]) + full_modules;
    bench::expect_equal($sformatf("case %s LOG_LOST", name), logged > 16 ? logged - 16 : 0, values[LOG_LOST]);
    if (workload)
      $display("FIGURE module_cycles_max %0d", values[MODULE_CYCLES_MAX]);

    // log: kinds must match the counters
    read_log(entries);
    begin
      int kinds [5];
      foreach (kinds[k])
        kinds[k] = 0;
      foreach (entries[i]) begin
        int kind;
        kind = int'(entries[i][31:28]);
        if (kind < 1 || kind > 3 || entries[i][11:8] != 0)
          bench::fail($sformatf("case %s: log entry %08h", name, entries[i]));
        else
          kinds[kind]++;
        if (kind == LOG_FULL) begin
          bit found;
          found = 0;
          foreach (expected[j])
            if (output_kind(expected[j]) == KIND_FULL && word_tag(expected[j]) == entries[i][27:20] &&
                word_module(expected[j]) == entries[i][19:16])
              found = 1;
          if (!found || entries[i][7:0] != entries[i][27:20])
            bench::fail($sformatf("case %s: full-module log entry %08h names no full module", name, entries[i]));
        end
        if ((kind == LOG_AHEAD || kind == LOG_BEHIND) && (entries[i][19:16] != 0 || entries[i][15:12] > 3))
          bench::fail($sformatf("case %s: tag log entry %08h", name, entries[i]));
      end
      if (logged <= 16) begin
        bench::expect_equal($sformatf("case %s full-module log entries", name), full_modules, kinds[LOG_FULL]);
        bench::expect_equal($sformatf("case %s tag-ahead log entries", name), counters[TAG_AHEAD], kinds[LOG_AHEAD]);
        bench::expect_equal($sformatf("case %s tag-behind log entries", name), counters[TAG_BEHIND],
                            kinds[LOG_BEHIND]);
      end else begin
        bench::expect_equal($sformatf("case %s log entries kept", name), 16, entries.size());
      end
    end
  endtask

  // random generated events: all links take part, so the outcome is known
  task automatic random_events(int count, int gap_percent, int ready_percent, string label);
    int first_serial;
    int last_serial;
    int first_seen;
    first_seen = seen_count();
    first_serial = next_serial;
    set_gaps(gap_percent, 1);
    output_ready_percent = ready_percent;
    for (int e = 0; e < count; e++) begin
      int shape;
      shape = int'($urandom_range(9));
      for (int link = 0; link < LINKS; link++) begin
        int rois;
        rois = shape == 0 ? 0 : int'($urandom_range(shape < 8 ? 12 : 40));
        if (shape == 1 && link != 2)
          rois = 0;
        for (int i = 0; i < rois; i++)
          bench::stage_random(link, shape >= 8 ? int'($urandom_range(3)) : -1);
      end
      last_serial = bench::commit_event();
    end
    wait_events(first_seen + count, 3000 * count + 10000, label);
    wait_quiet(300, 20000, label);
    bench::expect_equal($sformatf("%s events", label), count, seen_count() - first_seen);
    bench::check_generated(first_seen, first_serial, last_serial, label);
    if (seen_count() > first_seen)
      $display("%s: %0d events, %0d output words, %0d ns", label, seen_count() - first_seen,
               seen_words.size() - seen_first[first_seen], longint'($realtime));
  endtask

  // test: directed
  task automatic run_directed();
    string cases [4];
    bit [31:0] longest;
    cases = '{"clip", "overflow", "tags", "geometry"};
    startup();
    foreach (cases[i])
      play_case(cases[i], 0, 100);

    // the bound case is one module alone with the output always ready, so the count is exact
    play_case("bound", 0, 100);
    settle_snapshot();
    ahb_read(ADDR_MODULE_CYCLES_MAX, longest);
    $display("FIGURE bound_module_cycles %0d", longest);
    bench::expect_equal("case bound MODULE_CYCLES_MAX against the derived count", BOUND_CASE_CYCLES, longest);
  endtask

  // test: random
  task automatic run_random();
    startup();
    play_case("random", 40, 50);

    core_reset_at(3.0);
    #600;
    bench::clear_expected_counters();
    next_tag = int'($urandom_range(255));
    random_events(12, 60, 40, "random events, heavy back-pressure");
    random_events(12, 20, 85, "random events, light back-pressure");
    random_events(4, 10, 12, "random events, output mostly stalled");
    check_counters("random events", 11'h1FF);
  endtask

  // test: workload
  task automatic run_workload();
    startup();
    output_ready_percent = 100;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #21000;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    play_case("workload", 0, 100, 1);
  endtask

  // the applied link enables, seen through two small sparse events
  task automatic check_applied_links(string label);
    int serials [2];
    bit [31:0] discards_before;
    bit [31:0] discards_after;
    int discards;

    settle_snapshot();
    ahb_read(ADDR_DISABLED_DISCARDS, discards_before);
    discards = 0;
    for (int round = 0; round < 2; round++) begin
      int first_seen;
      int kept [LINKS];
      bit any_active;
      first_seen = seen_count();
      for (int link = 0; link < LINKS; link++)
        bench::stage_sparse(link, 2);
      serials[round] = bench::commit_event();

      // with no link sure to take part, the event may never open
      any_active = 0;
      foreach (link_state[link])
        if (link_state[link] == LINK_ACTIVE)
          any_active = 1;
      if (any_active)
        wait_events(first_seen + 1, 3000, label);
      wait_quiet(100, 3000, label);
      if (seen_count() == first_seen && !any_active) begin
        foreach (kept[link])
          kept[link] = 0;
      end else if (seen_count() != first_seen + 1) begin
        bench::fail($sformatf("%s: expected one event, seen %0d", label, seen_count() - first_seen));
        return;
      end else begin
        bench::event_prefix(first_seen, serials[round], label, kept);
      end
      for (int link = 0; link < LINKS; link++) begin
        int all;
        all = roi_count(serials[round], link);
        case (link_state[link])
          LINK_ACTIVE:
            if (kept[link] != all)
              bench::fail($sformatf("%s: link %0d should take part in tag %0d, %0d of %0d rois kept",
                                    label, link, serial_tag[serials[round]], kept[link], all));
          LINK_DISABLED, LINK_JOINING:
            if (kept[link] != 0)
              bench::fail($sformatf("%s: link %0d should be %s in tag %0d, %0d rois kept", label, link,
                                    link_state[link] == LINK_DISABLED ? "disabled" : "joining",
                                    serial_tag[serials[round]], kept[link]));
          default:
            if (kept[link] != 0 && kept[link] != all)
              bench::fail($sformatf("%s: link %0d kept %0d of %0d rois of tag %0d", label, link, kept[link], all,
                                    serial_tag[serials[round]]));
        endcase
        if (kept[link] == 0)
          discards += sent_words[serials[round]][link];
        if (link_state[link] != LINK_DISABLED)
          link_state[link] = LINK_ACTIVE;
      end
    end
    settle_snapshot();
    ahb_read(ADDR_DISABLED_DISCARDS, discards_after);
    bench::expect_equal($sformatf("%s DISABLED_DISCARDS increase", label), discards,
                        discards_after - discards_before);
  endtask

  task automatic set_link_states(bit [3:0] enables);
    for (int link = 0; link < LINKS; link++)
      link_state[link] = enables[link] ? LINK_ACTIVE : LINK_DISABLED;
  endtask

  task automatic expect_registers(bit [3:0] link_enable, bit [31:0] engine_enable, bit [15:0] timeout,
                                  string label);
    expect_register(ADDR_LINK_ENABLE, {28'd0, link_enable}, label);
    expect_register(ADDR_ENGINE_ENABLE, engine_enable, label);
    expect_register(ADDR_TIMEOUT, {16'd0, timeout}, label);
    expect_register(ADDR_ID, ID_VALUE, label);
  endtask

  // clean events after a core reset: every event whose words all moved after the reset is exact
  task automatic check_around_core_reset(int first_seen, int reset_seen, int first_serial, int last_serial,
                                         int clean_serial, string label, int partial_limit);
    int previous;
    int partial;
    int index;

    // events that left before the reset
    bench::check_generated(first_seen, first_serial, first_serial + reset_seen - first_seen - 1, label, 0);

    previous = -1;
    partial = 0;
    for (index = reset_seen; index < seen_count(); index++) begin
      int serial;
      serial = bench::serial_of(seen_tag[index], first_serial + reset_seen - first_seen, last_serial);
      if (serial < 0 || serial <= previous) begin
        bench::fail($sformatf("%s: unexpected event of tag %0d after the reset", label, seen_tag[index]));
        continue;
      end
      if (serial >= clean_serial) begin
        if (previous < clean_serial - 1 && serial != clean_serial)
          bench::fail($sformatf("%s: event of tag %0d missing after the reset", label, serial_tag[clean_serial]));
        else if (previous >= clean_serial && serial != previous + 1)
          bench::fail($sformatf("%s: event of tag %0d missing after the reset", label, serial_tag[previous + 1]));
        bench::check_event($sformatf("%s tag %0d", label, seen_tag[index]), index, serial);
      end else begin
        partial++;
        bench::check_relaxed(index, serial, label);
      end
      previous = serial;
    end
    if (previous < last_serial && clean_serial <= last_serial)
      bench::fail($sformatf("%s: the last event (tag %0d) was not seen after the reset", label,
                            serial_tag[last_serial]));
    if (partial > partial_limit)
      bench::fail($sformatf("%s: %0d incomplete events after the release, at most %0d expected", label, partial,
                            partial_limit));
  endtask

  // epoch counters: everything seen since the last core reset
  task automatic check_epoch_counters(string label);
    longint values [COUNTER_COUNT];
    int events;
    int words;
    events = 0;
    words = 0;
    foreach (seen_epoch[i])
      if (seen_epoch[i] == epoch) begin
        events++;
        words += seen_last[i] - seen_first[i];
      end
    settle_snapshot();
    read_counters(values);
    bench::expect_equal($sformatf("%s EVENTS since the core reset", label), events, values[EVENTS]);
    bench::expect_equal($sformatf("%s RECTANGLES since the core reset", label), words, values[RECTANGLES]);
  endtask

  task automatic lockstep_events(int count, int rois, bit sparse, output int first_serial, output int last_serial);
    first_serial = next_serial;
    for (int e = 0; e < count; e++) begin
      for (int link = 0; link < LINKS; link++)
        if (sparse)
          bench::stage_sparse(link, rois);
        else
          for (int i = 0; i < rois; i++)
            bench::stage_random(link, -1, 1);
      last_serial = bench::commit_event();
    end
  endtask

  // rst_n alone while the links go on
  task automatic core_reset_in_traffic(int events, int rois, int gap_percent, int delay_cycles,
                                       int partial_limit, string label);
    int first_serial;
    int last_serial;
    int first_seen;
    int reset_seen;
    int clean;

    first_seen = seen_count();
    set_gaps(gap_percent, gap_percent > 0);
    output_ready_percent = gap_percent > 0 ? 70 : 100;
    lockstep_events(events, rois, gap_percent == 0, first_serial, last_serial);
    wait_cycles(delay_cycles);
    begin
      real start;
      start = bench::clear_time($realtime + $urandom_range(1000) / 100.0, RESET_LENGTH);
      #(start - $realtime);
      reset_first_serial = first_serial;
      core_reset_at(0.0);
      reset_seen = seen_at_reset;
      clean = clean_at_reset;
    end
    wait_events(first_seen + 1, 40000, label);

    // a link whose end-of-event word was flushed leaves its event to the timeout
    wait_quiet(TIMEOUT_RESET + 600, 80000, label);
    check_around_core_reset(first_seen, reset_seen, first_serial, last_serial, clean, label, partial_limit);
    check_epoch_counters(label);
  endtask

  function automatic string reset_name(int kind);
    if (kind == 0)
      return "rst_n";
    return kind == 1 ? "hresetn" : "both resets";
  endfunction

  // a configuration write and a reset at a chosen offset from its address phase
  task automatic reset_during_copy(int kind, int step, bit [3:0] written);
    real offset;
    string label;
    label = $sformatf("%s at %0d clk cycles into the copy of LINK_ENABLE 0x%h: ",
                      reset_name(kind), step, written);
    @(negedge hclk);
    offset = bench::clear_time($realtime + step * clk_period, RESET_LENGTH) - $realtime;
    fork
      ahb_write(ADDR_LINK_ENABLE, {28'd0, written});
      begin
        #(offset);
        if (kind == 1) begin
          hresetn = 1'b0;
          #(RESET_LENGTH);
          @(negedge hclk);
          hresetn = 1'b1;
        end else if (kind == 2) begin
          fork
            core_reset_at(0.0);
            begin
              hresetn = 1'b0;
              #(RESET_LENGTH);
              @(negedge hclk);
              hresetn = 1'b1;
            end
          join
        end else begin
          core_reset_at(0.0);
        end
      end
    join
    #600;

    if (kind == 0) begin
      expect_registers(written, 32'hF, 16'(TIMEOUT_RESET), label);
      set_link_states(written);
    end else begin
      expect_registers(4'hF, 32'hF, 16'(TIMEOUT_RESET), label);
      for (int link = 0; link < LINKS; link++)
        if (kind == 2)
          link_state[link] = LINK_ACTIVE;
        else if (link_state[link] == LINK_DISABLED)
          link_state[link] = LINK_JOINING;
        else
          link_state[link] = written[link] ? LINK_ACTIVE : LINK_UNKNOWN;
    end
    expect_register(ADDR_STATUS, 32'd0, label);
    check_applied_links(label);
  endtask

  // test: resets
  task automatic run_resets();
    int first_serial;
    int last_serial;
    int first_seen;
    longint values [COUNTER_COUNT];

    startup();
    next_tag = 1;
    output_ready_percent = 100;
    set_gaps(0);

    // a clean event
    first_seen = seen_count();
    lockstep_events(1, 6, 0, first_serial, last_serial);
    wait_events(first_seen + 1, 5000, "first event");
    bench::check_generated(first_seen, first_serial, last_serial, "first event", 0);

    // rst_n alone in mid-traffic
    core_reset_in_traffic(12, 10, 0, 60, 1, "rst_n in traffic");
    core_reset_in_traffic(10, 12, 50, 100, 8, "rst_n in traffic with gaps");

    // a word offered in the first cycle after the release
    first_seen = seen_count();
    rst_n = 1'b0;
    #(RESET_LENGTH);
    lockstep_events(2, 3, 1, first_serial, last_serial);
    #(bench::clear_time($realtime, 0.0) - $realtime);
    rst_n = 1'b1;
    wait_events(first_seen + 2, 5000, "word offered at the release");
    bench::check_generated(first_seen, first_serial, last_serial, "word offered at the release", 0);

    // applied configuration after rst_n alone: link 3 off and a short timeout
    ahb_write(ADDR_LINK_ENABLE, 32'h7);
    ahb_write(ADDR_TIMEOUT, 32'd300);
    #1000;
    core_reset_at($urandom_range(2000) / 100.0);
    #600;
    begin
      int serial;
      int kept [LINKS];
      int_queue_t entries;
      first_seen = seen_count();
      first_move_time = -1.0;
      for (int link = 0; link < LINKS; link++)
        bench::stage_sparse(link, 3);
      serial = bench::commit_event(4'hF, 4'b0010);
      wait_events(first_seen + 1, 3000, "timeout after rst_n");
      if (seen_count() > first_seen) begin
        longint cycles;
        cycles = seen_cycle[first_seen] - first_move_cycle;
        if (cycles < 300 || cycles > 1800)
          bench::fail($sformatf("timeout after rst_n: event closed %0d cycles after its first word, TIMEOUT is 300",
                                cycles));
        bench::check_event("timeout after rst_n", first_seen, serial, '{-1, -1, -1, 0});
      end
      settle_snapshot();
      read_counters(values);
      bench::expect_equal("timeout after rst_n TIMEOUTS", 1, values[TIMEOUTS]);
      bench::expect_equal("timeout after rst_n DISABLED_DISCARDS", sent_words[serial][3], values[DISABLED_DISCARDS]);
      bench::expect_equal("timeout after rst_n EVENTS", 1, values[EVENTS]);
      resume_link(1);
      wait_quiet(100, 2000, "timeout after rst_n");
      settle_snapshot();
      expect_register(ADDR_TAG_BEHIND, 1, "late end-of-event word after the timeout: ");
      read_log(entries);
      bench::compare_log("timeout after rst_n", '{log_entry(LOG_TIMEOUT, serial_tag[serial], 0, 4'b0010, 0),
                                           log_entry(LOG_BEHIND, serial_tag[serial], 0, 1, serial_tag[serial])},
                         entries);
    end

    // engines off in the registers: no drain after rst_n until they are set
    ahb_write(ADDR_LINK_ENABLE, 32'hF);
    ahb_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    ahb_write(ADDR_ENGINE_ENABLE, 32'h0);
    core_reset_at(5.0 + $urandom_range(2000) / 100.0);
    #600;
    first_seen = seen_count();
    lockstep_events(2, 4, 1, first_serial, last_serial);
    wait_cycles(3000);
    if (seen_count() != first_seen || partial_words.size() != 0)
      bench::fail("engines disabled in the registers before rst_n: words left the block after the reset");
    ahb_write(ADDR_ENGINE_ENABLE, 32'hF);
    wait_events(first_seen + 2, 8000, "engines enabled after rst_n");
    bench::check_generated(first_seen, first_serial, last_serial, "engines enabled after rst_n", 0);

    // hresetn alone in mid-traffic, with the drain stopped by ENGINE_ENABLE
    begin
      int moved_before;
      int later_first;
      int later_last;
      first_seen = seen_count();
      lockstep_events(4, 8, 1, first_serial, last_serial);
      wait_events(first_seen + 2, 10000, "hresetn in traffic");
      ahb_write(ADDR_ENGINE_ENABLE, 32'h0);
      wait_cycles(1500);
      begin
        int words;
        words = seen_words.size() + partial_words.size();
        wait_cycles(1000);
        if (seen_words.size() + partial_words.size() != words)
          bench::fail("ENGINE_ENABLE 0: words still leave the block 1500 cycles after the write");
      end

      // more events arrive while hresetn is low
      @(negedge hclk);
      hresetn = 1'b0;
      moved_before = link_moved[0];
      lockstep_events(2, 8, 1, later_first, later_last);

      // no transfer is taken while hresetn is low
      ahb_write(ADDR_LINK_ENABLE, 32'h3);
      if (link_moved[0] == moved_before)
        bench::fail("hresetn in traffic: link 0 took no word while hresetn was low");
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_items = '{};
      ahb_items.push_back(bench::transfer(1, ADDR_TIMEOUT, 32'h1234));
      ahb_items.push_back(bench::transfer(0, ADDR_TIMEOUT));
      ahb_execute(1);
      bench::expect_equal("read back of a write in the first hclk cycle after hresetn", 32'h1234,
                          ahb_items[1].read_data);
      expect_registers(4'hF, 32'hF, 16'h1234, "after hresetn in traffic: ");
      wait_events(first_seen + 6, 20000, "hresetn in traffic");
      wait_quiet(200, 10000, "hresetn in traffic");
      bench::check_generated(first_seen, first_serial, later_last, "hresetn in traffic", 0);
      check_epoch_counters("hresetn in traffic");
    end

    // applied configuration after hresetn alone: the timeout returns to 8192
    ahb_write(ADDR_TIMEOUT, 32'd300);
    #1000;
    fabric_reset();
    #600;
    expect_registers(4'hF, 32'hF, 16'(TIMEOUT_RESET), "after hresetn: ");
    begin
      int serial;
      first_seen = seen_count();
      for (int link = 0; link < LINKS; link++)
        bench::stage_sparse(link, 3);
      serial = bench::commit_event(4'hF, 4'b0100);
      wait_cycles(1500);
      if (seen_count() != first_seen)
        bench::fail("after hresetn: the event closed while link 2 held its end, so TIMEOUT was not returned to 8192");
      resume_link(2);
      wait_events(first_seen + 1, 3000, "after hresetn");
      if (seen_count() > first_seen)
        bench::check_event("after hresetn", first_seen, serial);
      settle_snapshot();
      expect_register(ADDR_TIMEOUTS, 0, "after hresetn: ");
    end

    // log and counters read in the first hclk cycle after hresetn, while an event is held open
    begin
      bit [31:0] status;
      int serial;
      hold_event(serial, "event held over two hresetn");
      for (int i = 0; i < 3; i++)
        send_held(0, roi_word((serial_tag[serial] + 255) % 256, i, 10, 20, 10, 20));
      wait_held(50, 1000, "behind words");
      settle_snapshot();
      ahb_read(ADDR_STATUS, status);
      bench::expect_equal("log entries waiting before hresetn", 3, status[12:8]);
      fabric_reset();
      ahb_items = '{};
      ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA));
      ahb_execute(1);
      bench::expect_equal("LOG_DATA read in the first hclk cycle after hresetn", 0, ahb_items[0].read_data);
      expect_register(ADDR_LOG_DATA, 0, "log after hresetn: ");
      fabric_reset();
      ahb_items = '{};
      ahb_items.push_back(bench::transfer(0, ADDR_EVENTS));
      ahb_execute(1);
      bench::expect_equal("EVENTS read in the first hclk cycle after hresetn", 0, ahb_items[0].read_data);
      release_event(serial, "event held over two hresetn");
      settle_snapshot();
      check_epoch_counters("counters after hresetn");
    end

    // a counter moving while hresetn is low
    begin
      bit [31:0] drops_before;
      bit arrived;
      for (int i = 0; i < 4; i++)
        link_queue[0].push_back('{roi_word(0, i, 800, 810, 10, 20), -1, 1'b0});
      wait_quiet(50, 1000, "rois off the module");
      settle_snapshot();
      ahb_read(ADDR_CLIP_DROPS, drops_before);
      @(negedge hclk);
      hresetn = 1'b0;
      for (int i = 0; i < 6; i++)
        link_queue[1].push_back('{roi_word(0, i, 800, 810, 10, 20), -1, 1'b0});
      wait_quiet(50, 1000, "rois off the module during hresetn");
      wait_cycles(20);
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_items = '{};
      for (int i = 0; i < 24; i++)
        ahb_items.push_back(bench::transfer(0, ADDR_CLIP_DROPS));
      ahb_execute(1);
      arrived = 0;
      foreach (ahb_items[i]) begin
        if (ahb_items[i].read_data == drops_before + 6)
          arrived = 1;
        else if (arrived || ahb_items[i].read_data != 0)
          bench::fail($sformatf("CLIP_DROPS read %0d after hresetn is %0d, expected 0 or %0d (%0d before the reset)",
                                i, ahb_items[i].read_data, drops_before + 6, drops_before));
      end
      settle_snapshot();
      expect_register(ADDR_CLIP_DROPS, drops_before + 6, "rois off the module during hresetn: ");
    end

    // rst_n is held longer than a snapshot may be old, so no read after it may show a count from before it
    core_reset_at(5.0 + $urandom_range(1000) / 100.0, 1000.0);
    ahb_items = '{};
    for (int i = 0; i < 24; i++)
      ahb_items.push_back(bench::transfer(0, ADDR_CLIP_DROPS));
    ahb_execute();
    foreach (ahb_items[i])
      bench::expect_equal($sformatf("CLIP_DROPS read %0d after a 1000 ns rst_n", i), 0, ahb_items[i].read_data);

    // minimum-length resets from a random point in traffic
    for (int round = 0; round < 6; round++) begin
      int kind;
      string label;
      kind = round % 3;
      label = $sformatf("%s from a random start", reset_name(kind));
      first_seen = seen_count();
      set_gaps(40, 1);
      output_ready_percent = 60;
      lockstep_events(8, 6, 0, first_serial, last_serial);
      wait_cycles($urandom_range(150));
      reset_first_serial = first_serial;
      if (kind == 1) begin
        fabric_reset();
      end else if (kind == 2) begin
        real start;
        start = bench::clear_time($realtime + $urandom_range(2000) / 100.0, RESET_LENGTH);
        #(start - $realtime);
        fork
          core_reset_at(0.0);
          begin
            hresetn = 1'b0;
            #(RESET_LENGTH);
            @(negedge hclk);
            hresetn = 1'b1;
          end
        join
      end else begin
        core_reset_at($urandom_range(2000) / 100.0);
      end
      wait_quiet(kind == 1 ? 400 : TIMEOUT_RESET + 600, 80000, label);
      if (kind == 1)
        bench::check_generated(first_seen, first_serial, last_serial, label, 0);
      else
        check_around_core_reset(first_seen, seen_at_reset, first_serial, last_serial, clean_at_reset, label, 10);
      set_gaps(0);
      output_ready_percent = 100;
      expect_registers(4'hF, 32'hF, 16'(TIMEOUT_RESET), {label, ": "});
      set_link_states(4'hF);
      check_applied_links(label);
    end

    // scan_mode passes rst_n straight through the synchronizers, so linkN_ready rises two clk cycles sooner
    // than in functional use, and the block must still work
    begin
      int functional_edges;
      int scan_edges;
      ready_after_release(functional_edges);
      #600;
      scan_mode = 1'b1;
      ready_after_release(scan_edges);
      if (functional_edges < 3 || scan_edges != functional_edges - 2)
        bench::fail($sformatf("linkN_ready rose %0d clk edges after rst_n with scan_mode high, %0d in functional use",
                              scan_edges, functional_edges));
    end
    #600;
    first_seen = seen_count();
    set_gaps(0);
    output_ready_percent = 100;
    lockstep_events(2, 5, 0, first_serial, last_serial);
    wait_events(first_seen + 2, 8000, "scan_mode high");
    bench::check_generated(first_seen, first_serial, last_serial, "scan_mode high", 0);
    scan_mode = 1'b0;
    core_reset_at(5.0);
    #600;

    // resets in each cycle of a configuration copy
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 32; step++) begin
        bit [3:0] written;
        written = 4'hF ^ (4'b1 << (step % 4));
        if (kind == 0 && step % 5 == 4)
          written = 4'hF;
        reset_during_copy(kind, step, written);
      end
  endtask

  // test: ahb
  task automatic run_ahb();
    bit [31:0] data;
    bit [11:0] unlisted [10];
    int engines;

    startup();
    next_tag = 10;

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "reset value: ");
    expect_register(ADDR_LINK_ENABLE, 32'hF, "reset value: ");
    ahb_read(ADDR_CONFIG, data);
    engines = int'(data[7:0]);
    bench::expect_equal("CONFIG", 32'h4, data);
    expect_register(ADDR_ENGINE_ENABLE, (32'd1 << engines) - 1, "reset value: ");
    expect_register(ADDR_TIMEOUT, TIMEOUT_RESET, "reset value: ");
    expect_register(ADDR_STATUS, 0, "reset value: ");
    for (int i = 0; i < COUNTER_COUNT; i++)
      expect_register(ADDR_EVENTS + 12'(4 * i), 0, "reset value: ");
    expect_register(ADDR_LOG_DATA, 0, "reset value: ");

    // unlisted addresses read 0, and writes to them err
    unlisted = '{12'h018, 12'h01C, 12'h04C, 12'h050, 12'h05C, 12'h064, 12'h100, 12'h404, 12'h804, 12'hFFC};
    foreach (unlisted[i]) begin
      ahb_write(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 0, "unlisted address: ");
    end
    expect_registers(4'hF, 32'hF, 16'(TIMEOUT_RESET), "after writes to unlisted addresses: ");

    // read and write
    begin
      bit [31:0] patterns [6];
      patterns = '{32'h0, 32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h1234_5678, 32'h8000_0001};
      foreach (patterns[i]) begin
        ahb_write(ADDR_LINK_ENABLE, patterns[i]);
        ahb_write(ADDR_ENGINE_ENABLE, patterns[i]);
        ahb_write(ADDR_TIMEOUT, patterns[i]);
        expect_register(ADDR_LINK_ENABLE, patterns[i] & 32'hF, "read back: ");
        expect_register(ADDR_ENGINE_ENABLE, patterns[i] & ((32'd1 << engines) - 1), "read back: ");
        expect_register(ADDR_TIMEOUT, patterns[i] & 32'hFFFF, "read back: ");
      end
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        ahb_write(ADDR_TIMEOUT, 32'd1 << bit_index);
        expect_register(ADDR_TIMEOUT, 32'd1 << bit_index, "walking one: ");
      end
      ahb_write(ADDR_LINK_ENABLE, 32'hF);
      ahb_write(ADDR_ENGINE_ENABLE, 32'hF);
      ahb_write(ADDR_TIMEOUT, TIMEOUT_RESET);

      // every link was off at some point, so each may be joining
      #600;
      foreach (link_state[link])
        link_state[link] = LINK_UNKNOWN;
      check_applied_links("links after the read and write checks");
    end

    // writes to read-only registers err and change nothing
    begin
      bit [11:0] read_only [4];
      longint values [COUNTER_COUNT];
      settle_snapshot();
      read_counters(values);
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_CONFIG, ADDR_LOG_DATA};
      foreach (read_only[i])
        ahb_write(read_only[i], 32'h0);
      for (int i = 0; i < COUNTER_COUNT; i++)
        ahb_write(ADDR_EVENTS + 12'(4 * i), 32'hFFFF_FFFF);
      #1000;
      expect_register(ADDR_ID, ID_VALUE, "after a write: ");
      expect_register(ADDR_CONFIG, 32'h4, "after a write: ");
      expect_register(ADDR_STATUS, 0, "after a write: ");
      for (int i = 0; i < COUNTER_COUNT; i++)
        expect_register(ADDR_EVENTS + 12'(4 * i), values[i], "after a write: ");
    end

    // one event is held open, and words behind it fill the log
    begin
      int serial;
      int open_tag;
      int_queue_t expected;
      int_queue_t entries;
      bit [31:0] status;
      output_ready_percent = 100;
      set_gaps(0);
      hold_event(serial, "log setup");
      open_tag = serial_tag[serial];
      for (int i = 0; i < 20; i++) begin
        int tag;
        tag = (open_tag - 1 - i + 256) % 256;
        send_held(i % 4, roi_word(tag, i % 16, 5, 6, 7, 8));
        if (i < 16)
          expected.push_back(log_entry(LOG_BEHIND, tag, 0, i % 4, open_tag));
        wait_held(3, 100, "log setup");
      end
      settle_snapshot();
      expect_register(ADDR_TAG_BEHIND, 20, "behind words: ");
      expect_register(ADDR_LOG_LOST, 4, "behind words: ");
      ahb_read(ADDR_STATUS, status);
      bench::expect_equal("log entries waiting", 16, status[12:8]);

      // errors, idle and busy transfers and an unselected read must not pop LOG_DATA
      ahb_items = '{};
      ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA, 0, 3'd0));
      ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA + 12'd1, 0, 3'd2));
      ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA + 12'd2, 0, 3'd1));
      ahb_items.push_back(bench::transfer(1, ADDR_LOG_DATA, 32'h0));
      ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA, 0, 3'd2, 2'b00));
      ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA, 0, 3'd2, 2'b01));
      ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA, 0, 3'd2, 2'b10, 1'b0, 2));
      ahb_execute();

      // one pop while another slave holds hready low
      ahb_items = '{};
      ahb_items.push_back(bench::transfer(0, 12'h000, 0, 3'd2, 2'b10, 1'b0, 3));
      ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA));
      ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA, 0, 3'd2, 2'b11));
      ahb_items.push_back(bench::transfer(0, ADDR_STATUS));
      ahb_execute();
      entries.push_back(int'(ahb_items[1].read_data));
      entries.push_back(int'(ahb_items[2].read_data));
      bench::expect_equal("log entries waiting after two pops", 14, ahb_items[3].read_data[12:8]);
      begin
        int_queue_t rest;
        read_log(rest);
        foreach (rest[i])
          entries.push_back(rest[i]);
      end
      bench::compare_log("log of behind words", expected, entries);
      expect_register(ADDR_STATUS, 0, "empty log: ");

      // log count at every fill level
      expected = '{};
      entries = '{};
      for (int i = 1; i <= 16; i++) begin
        send_held(i % 4, roi_word((open_tag + 255) % 256, i % 16, 5, 6, 7, 8));
        expected.push_back(log_entry(LOG_BEHIND, (open_tag + 255) % 256, 0, i % 4, open_tag));
        wait_held(3, 100, "log filling");
        settle_snapshot();
        ahb_read(ADDR_STATUS, status);
        bench::expect_equal($sformatf("log entries waiting after %0d behind words", i), i, status[12:8]);
      end
      for (int i = 15; i >= 0; i--) begin
        bit [31:0] data;
        ahb_read(ADDR_LOG_DATA, data);
        entries.push_back(int'(data));
        ahb_read(ADDR_STATUS, status);
        bench::expect_equal($sformatf("log entries waiting after a pop, %0d left", i), i, status[12:8]);
      end
      bench::compare_log("log filled one word at a time", expected, entries);
      release_event(serial, "event held for the log");
    end

    // log entries while LOG_DATA is popped back to back, behind a held event
    begin
      int_queue_t expected;
      int_queue_t entries;
      int serial;
      int open_tag;
      bit [31:0] lost;
      bit [31:0] lost_before;
      hold_event(serial, "log while popping");
      settle_snapshot();
      ahb_read(ADDR_LOG_LOST, lost_before);
      open_tag = serial_tag[serial];
      link_gap_percent[1] = 50;
      for (int i = 0; i < 60; i++) begin
        int tag;
        tag = (open_tag + 255 - i % 100) % 256;
        send_held(1, roi_word(tag, 3, 1, 2, 3, 4));
        expected.push_back(log_entry(LOG_BEHIND, tag, 0, 1, open_tag));
      end
      for (int round = 0; round < 12; round++) begin
        ahb_items = '{};
        for (int i = 0; i < 8; i++)
          ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA));
        ahb_execute();
        foreach (ahb_items[i])
          if (ahb_items[i].read_data != 0)
            entries.push_back(int'(ahb_items[i].read_data));
      end
      wait_held(20, 2000, "log while popping");
      begin
        int_queue_t rest;
        read_log(rest);
        foreach (rest[i])
          entries.push_back(rest[i]);
      end
      settle_snapshot();
      ahb_read(ADDR_LOG_LOST, lost);
      bench::expect_equal("entries popped plus entries lost", 60, entries.size() + lost - lost_before);
      begin
        int position;
        position = 0;
        foreach (entries[i]) begin
          while (position < expected.size() && expected[position] != entries[i])
            position++;
          if (position == expected.size()) begin
            bench::fail($sformatf("log while popping: entry %08h out of order or unknown", entries[i]));
            break;
          end
          position++;
        end
      end
      link_gap_percent[1] = 0;
      release_event(serial, "event held while popping");
    end

    // byte, halfword, misaligned and wide accesses err and change nothing
    begin
      bit [2:0] sizes [9];
      bit [1:0] offsets [9];
      sizes = '{3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd2, 3'd2, 3'd3};
      offsets = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd2, 2'd1, 2'd3, 2'd0};
      foreach (sizes[i]) begin
        ahb_items = '{};
        ahb_items.push_back(bench::transfer(1, ADDR_LINK_ENABLE + 12'(offsets[i]), 32'h0, sizes[i]));
        ahb_items.push_back(bench::transfer(1, ADDR_TIMEOUT + 12'(offsets[i]), 32'h0, sizes[i]));
        ahb_items.push_back(bench::transfer(0, ADDR_ID + 12'(offsets[i]), 0, sizes[i]));
        ahb_items.push_back(bench::transfer(0, ADDR_ID));
        ahb_execute();
        bench::expect_equal("word read after an ERROR", ID_VALUE, ahb_items[3].read_data);
      end
      for (int size = 4; size < 8; size++) begin
        ahb_items = '{};
        ahb_items.push_back(bench::transfer(1, ADDR_ENGINE_ENABLE, 32'h0, 3'(size)));
        ahb_execute();
      end
      expect_registers(4'hF, 32'hF, 16'(TIMEOUT_RESET), "after erring writes: ");
    end

    // back-to-back transfers, idle and busy cycles, hsel low
    begin
      bit [31:0] status;
      ahb_items = '{};
      ahb_items.push_back(bench::transfer(1, ADDR_LINK_ENABLE, 32'h3));
      ahb_items.push_back(bench::transfer(0, ADDR_LINK_ENABLE));
      ahb_items.push_back(bench::transfer(1, ADDR_TIMEOUT, 32'h0100));
      ahb_items.push_back(bench::transfer(0, ADDR_STATUS));
      ahb_items.push_back(bench::transfer(0, ADDR_TIMEOUT));
      ahb_items.push_back(bench::transfer(1, ADDR_LINK_ENABLE, 32'hC, 3'd2, 2'b11));
      ahb_items.push_back(bench::transfer(0, ADDR_ID, 0, 3'd2, 2'b11));
      ahb_items.push_back(bench::transfer(0, ADDR_LINK_ENABLE));
      ahb_items.push_back(bench::transfer(1, ADDR_TIMEOUT, 32'h0055, 3'd2, 2'b00));
      ahb_items.push_back(bench::transfer(1, ADDR_TIMEOUT, 32'h0066, 3'd2, 2'b01));
      ahb_items.push_back(bench::transfer(1, ADDR_TIMEOUT, 32'h0077, 3'd2, 2'b10, 1'b0, 1));
      ahb_items.push_back(bench::transfer(0, ADDR_TIMEOUT));
      ahb_execute();
      bench::expect_equal("back-to-back read of LINK_ENABLE", 32'h3, ahb_items[1].read_data);
      status = ahb_items[3].read_data;
      if (status[1:0] == 2'b00)
        bench::fail("STATUS shows no waiting configuration copy right after two writes");
      bench::expect_equal("back-to-back read of TIMEOUT", 32'h100, ahb_items[4].read_data);
      bench::expect_equal("SEQ read of ID", ID_VALUE, ahb_items[6].read_data);
      bench::expect_equal("read of LINK_ENABLE after a SEQ write", 32'hC, ahb_items[7].read_data);
      bench::expect_equal("TIMEOUT after idle, busy and unselected writes", 32'h100, ahb_items[11].read_data);
      #1000;
      expect_register(ADDR_STATUS, 0, "settled: ");
      ahb_write(ADDR_LINK_ENABLE, 32'hF);
      ahb_write(ADDR_TIMEOUT, TIMEOUT_RESET);
      #1000;
      set_link_states(4'hF);
      link_state[0] = LINK_JOINING;
      link_state[1] = LINK_JOINING;
      link_state[2] = LINK_UNKNOWN;
      link_state[3] = LINK_UNKNOWN;
      check_applied_links("after back-to-back writes");
    end

    // back-to-back enable writes during traffic
    config_writes_in_traffic('{4'hE, 4'hD, 4'hB}, 0, "back-to-back LINK_ENABLE writes");
    config_writes_in_traffic('{4'h7, 4'hF, 4'hF}, 0, "back-to-back LINK_ENABLE writes");
  endtask

  // configuration writes during sparse traffic: every link keeps a prefix of each event, links that
  // no written value disables keep everything, and after the writes the last value holds
  task automatic config_writes_in_traffic(bit [3:0] values [3], int gap_cycles, string label);
    int first_serial;
    int last_serial;
    int first_seen;
    bit [3:0] final_value;
    bit [3:0] never_off;

    final_value = values[2];
    foreach (never_off[link])
      never_off[link] = link_state[link] == LINK_ACTIVE && values[0][link] && values[1][link] && values[2][link];
    first_seen = seen_count();
    set_gaps(30, 1);
    output_ready_percent = 80;
    lockstep_events(8, 8, 1, first_serial, last_serial);
    wait_cycles(200 + $urandom_range(400));
    ahb_items = '{};
    foreach (values[i]) begin
      ahb_items.push_back(bench::transfer(1, ADDR_LINK_ENABLE, {28'd0, values[i]}));
      for (int j = 0; j < gap_cycles && i < 2; j++)
        ahb_items.push_back(bench::transfer(0, 12'h000, 0, 3'd2, 2'b00, 1'b0));
    end
    ahb_execute();
    wait_quiet(300, 40000, label);
    #1000;

    // every event once, in order, each link with a prefix of its rois
    for (int index = first_seen; index < seen_count(); index++) begin
      int serial;
      int kept [LINKS];
      serial = first_serial + index - first_seen;
      if (seen_tag[index] != serial_tag[serial]) begin
        bench::fail($sformatf("%s: expected tag %0d, seen %0d", label, serial_tag[serial], seen_tag[index]));
        break;
      end
      bench::event_prefix(index, serial, label, kept);
      for (int link = 0; link < LINKS; link++)
        if (never_off[link] && kept[link] != roi_count(serial, link))
          bench::fail($sformatf("%s: link %0d, never disabled, kept %0d of %0d rois of tag %0d", label, link,
                                kept[link], roi_count(serial, link), serial_tag[serial]));
    end
    bench::expect_equal($sformatf("%s events", label), last_serial - first_serial + 1, seen_count() - first_seen);
    expect_register(ADDR_LINK_ENABLE, {28'd0, final_value}, {label, ": "});

    // a link that came back may still be joining for one event
    set_gaps(0);
    output_ready_percent = 100;
    for (int link = 0; link < LINKS; link++)
      link_state[link] = final_value[link] ? (never_off[link] ? LINK_ACTIVE : LINK_UNKNOWN) : LINK_DISABLED;
    check_applied_links({label, ", final value"});
  endtask

  // test: review
  task automatic run_review();
    int first_serial;
    int last_serial;
    int first_seen;
    int serial;
    int_queue_t entries;
    longint counts_before [COUNTER_COUNT];
    longint counts_after [COUNTER_COUNT];

    startup();
    next_tag = 1;
    output_ready_percent = 100;
    set_gaps(0);
    first_seen = seen_count();
    lockstep_events(1, 5, 0, first_serial, last_serial);
    wait_events(first_seen + 1, 5000, "first event");
    bench::check_generated(first_seen, first_serial, last_serial, "first event", 0);

    // 17th roi of one module, alone, then 16 rois with one more off the module
    settle_snapshot();
    read_counters(counts_before);
    first_seen = seen_count();
    for (int i = 0; i < 17; i++)
      bench::stage_random(i % 4, 5, 1);
    first_serial = bench::commit_event();
    for (int i = 0; i < 16; i++)
      bench::stage_random(i % 4, 6, 1);
    bench::stage_box(1, 6, 800, 810, 5, 6);
    last_serial = bench::commit_event();
    wait_events(first_seen + 2, 5000, "17th roi alone");
    bench::check_generated(first_seen, first_serial, last_serial, "17th roi alone", 0);
    if (seen_count() > first_seen)
      bench::expect_equal("17th roi alone: words in the event", 2,
                          seen_last[first_seen] - seen_first[first_seen] + 1);
    settle_snapshot();
    read_counters(counts_after);
    bench::expect_equal("17th roi alone OVERFLOW_DROPS", 1,
                        counts_after[OVERFLOW_DROPS] - counts_before[OVERFLOW_DROPS]);
    bench::expect_equal("17th roi alone ROIS", 32, counts_after[ROIS] - counts_before[ROIS]);
    bench::expect_equal("17th roi alone CLIP_DROPS", 1, counts_after[CLIP_DROPS] - counts_before[CLIP_DROPS]);
    read_log(entries);
    if (entries.size() != 1 || entries[0][31:28] != LOG_FULL || entries[0][27:20] != serial_tag[first_serial] ||
        entries[0][19:16] != 5 || entries[0][11:0] != {4'd0, 8'(serial_tag[first_serial])})
      bench::fail($sformatf("17th roi alone: expected one full-module entry (module 5), seen %0d, first %08h",
                            entries.size(), entries.size() > 0 ? entries[0] : 0));

    // 17th roi in a dense event
    first_seen = seen_count();
    for (int m = 0; m < 16; m++)
      for (int i = 0; i < (m == 9 ? 17 : 16); i++)
        bench::stage_random((m + i) % 4, m, 1);
    serial = bench::commit_event();
    wait_events(first_seen + 1, 8000, "17th roi in a dense event");
    bench::check_generated(first_seen, serial, serial, "17th roi in a dense event", 0);
    read_log(entries);
    if (entries.size() != 1 || entries[0][19:16] != 9 || entries[0][31:28] != LOG_FULL)
      bench::fail($sformatf("17th roi in a dense event: expected one full-module log entry for module 9, seen %0d",
                            entries.size()));

    // a mask of zero sends nothing; the links then join one event late
    ahb_write(ADDR_LINK_ENABLE, 32'h0);
    #600;
    settle_snapshot();
    read_counters(counts_before);
    first_seen = seen_count();
    lockstep_events(3, 4, 0, first_serial, last_serial);
    wait_quiet(2000, 8000, "mask of zero");
    if (seen_count() != first_seen || partial_words.size() != 0)
      bench::fail("mask of zero: words left the block");
    ahb_write(ADDR_LINK_ENABLE, 32'hF);
    #600;
    lockstep_events(2, 4, 1, first_serial, last_serial);
    wait_quiet(300, 8000, "links joining after a mask of zero");
    bench::expect_equal("links joining after a mask of zero: events", 1, seen_count() - first_seen);
    bench::check_generated(first_seen, last_serial, last_serial, "links joining after a mask of zero", 0);
    settle_snapshot();
    read_counters(counts_after);
    bench::expect_equal("mask of zero EVENTS", 1, counts_after[EVENTS] - counts_before[EVENTS]);
    bench::expect_equal("mask of zero DISABLED_DISCARDS", 3 * 4 * 5 + 4 * 5,
                        counts_after[DISABLED_DISCARDS] - counts_before[DISABLED_DISCARDS]);

    // link 3 stops mid-event: the default timeout closes it
    settle_snapshot();
    read_counters(counts_before);
    first_seen = seen_count();
    for (int link = 0; link < LINKS; link++) begin
      bench::stage_sparse(link, 8);
      if (link == 3)
        stage[3].insert(4, '{64'd0, -1, 1'b1});
    end
    first_move_time = -1.0;
    serial = bench::commit_event();
    lockstep_events(1, 4, 1, first_serial, last_serial);
    wait_events(first_seen + 1, 12000, "link 3 stops mid-event");
    if (seen_count() > first_seen) begin
      longint cycles;
      cycles = seen_cycle[first_seen] - first_move_cycle;
      if (cycles < TIMEOUT_RESET || cycles > TIMEOUT_RESET + 2000)
        bench::fail($sformatf("link 3 stops mid-event: event closed %0d cycles after its first word, TIMEOUT is 8192",
                              cycles));
      bench::check_event("link 3 stops mid-event", first_seen, serial, '{-1, -1, -1, 4});
    end
    wait_cycles(50);
    resume_link(3);
    wait_events(first_seen + 2, 4000, "link 3 back after the timeout");
    bench::check_generated(first_seen + 1, last_serial, last_serial, "link 3 back after the timeout", 0);
    settle_snapshot();
    read_counters(counts_after);
    bench::expect_equal("link 3 stops mid-event TIMEOUTS", 1, counts_after[TIMEOUTS] - counts_before[TIMEOUTS]);
    bench::expect_equal("link 3 stops mid-event TAG_BEHIND", 5, counts_after[TAG_BEHIND] - counts_before[TAG_BEHIND]);
    begin
      int_queue_t expected;
      expected.push_back(log_entry(LOG_TIMEOUT, serial_tag[serial], 0, 4'b1000, 0));
      for (int i = 0; i < 5; i++)
        expected.push_back(log_entry(LOG_BEHIND, serial_tag[serial], 0, 3, serial_tag[last_serial]));
      read_log(entries);
      bench::compare_log("link 3 stops mid-event", expected, entries);
    end

    // link 1 disabled mid-event: the event closes, its later words are discarded, then it joins
    settle_snapshot();
    read_counters(counts_before);
    first_seen = seen_count();
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 8);
    stage[1].insert(3, '{64'd0, -1, 1'b1});
    serial = bench::commit_event();
    queue_pause(0);
    queue_pause(2);
    queue_pause(3);
    wait_cycles(300);
    ahb_write(ADDR_LINK_ENABLE, 32'hD);
    wait_events(first_seen + 1, 3000, "link 1 disabled mid-event");
    if (seen_count() > first_seen)
      bench::check_event("link 1 disabled mid-event", first_seen, serial, '{-1, 3, -1, -1});
    resume_link(1);
    lockstep_events(1, 5, 1, first_serial, last_serial);
    resume_link(0);
    resume_link(2);
    resume_link(3);
    wait_events(first_seen + 2, 3000, "link 1 disabled");
    if (seen_count() > first_seen + 1)
      bench::check_event("link 1 disabled", first_seen + 1, last_serial, '{-1, 0, -1, -1});
    wait_quiet(100, 3000, "link 1 disabled");
    ahb_write(ADDR_LINK_ENABLE, 32'hF);
    #600;
    set_link_states(4'hF);
    link_state[1] = LINK_JOINING;
    check_applied_links("link 1 enabled again");
    settle_snapshot();
    read_counters(counts_after);
    bench::expect_equal("link 1 disabled mid-event DISABLED_DISCARDS", 6 + sent_words[last_serial][1] + 3,
                        counts_after[DISABLED_DISCARDS] - counts_before[DISABLED_DISCARDS]);

    // link 2 disabled sends 30 of 64 rois of event 20 while 19 is open; enabled again it joins from 21
    ahb_write(ADDR_LINK_ENABLE, 32'hB);
    #600;
    settle_snapshot();
    read_counters(counts_before);
    first_seen = seen_count();
    next_tag = 19;
    for (int link = 0; link < LINKS; link++)
      if (link != 2)
        bench::stage_sparse(link, 6);
    first_serial = bench::commit_event(4'b1011, 4'b1000);
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, link == 2 ? 64 : 6);
    stage[2].insert(30, '{64'd0, -1, 1'b1});
    serial = bench::commit_event();
    wait_cycles(400);
    if (link_queue[2].size() != 36 || seen_count() != first_seen)
      bench::fail($sformatf("event 19: link 2 should have sent 30 words while 19 is open (%0d left, %0d events)",
                            link_queue[2].size(), seen_count() - first_seen));
    ahb_write(ADDR_LINK_ENABLE, 32'hF);
    #600;
    resume_link(3);
    wait_events(first_seen + 2, 4000, "event 20 without link 2");
    bench::check_generated(first_seen, first_serial, first_serial, "event 19", 0);
    if (seen_count() > first_seen + 1)
      bench::check_event("event 20 without link 2", first_seen + 1, serial, '{-1, -1, 0, -1});
    resume_link(2);
    wait_cycles(200);
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 5);
    last_serial = bench::commit_event();
    wait_events(first_seen + 3, 4000, "event 21 with link 2");
    wait_quiet(100, 3000, "event 21 with link 2");
    bench::check_generated(first_seen + 2, last_serial, last_serial, "event 21 with link 2", 0);
    settle_snapshot();
    read_counters(counts_after);
    bench::expect_equal("link 2 joining DISABLED_DISCARDS", 65,
                        counts_after[DISABLED_DISCARDS] - counts_before[DISABLED_DISCARDS]);

    // link 2 stalls in event 40; late words tagged 40 are dropped as behind
    ahb_write(ADDR_TIMEOUT, 32'd1000);
    #600;
    settle_snapshot();
    read_counters(counts_before);
    first_seen = seen_count();
    next_tag = 40;
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 10);
    stage[2].insert(5, '{64'd0, -1, 1'b1});
    serial = bench::commit_event();
    for (int link = 0; link < LINKS; link++)
      queue_pause(link);
    lockstep_events(1, 4, 1, first_serial, last_serial);
    wait_events(first_seen + 1, 4000, "link 2 stalls in event 40");
    if (seen_count() > first_seen)
      bench::check_event("link 2 stalls in event 40", first_seen, serial, '{-1, -1, 5, -1});
    resume_link(2);
    wait_cycles(600);
    if (seen_count() != first_seen + 1 || partial_words.size() != 0)
      bench::fail("late words of event 40 produced output after its timeout");
    for (int link = 0; link < LINKS; link++)
      resume_link(link);
    wait_events(first_seen + 2, 4000, "event 41");
    wait_quiet(100, 3000, "event 41");
    bench::check_generated(first_seen + 1, last_serial, last_serial, "event 41", 0);
    settle_snapshot();
    read_counters(counts_after);
    bench::expect_equal("event 40 TIMEOUTS", 1, counts_after[TIMEOUTS] - counts_before[TIMEOUTS]);
    bench::expect_equal("event 40 TAG_BEHIND", 6, counts_after[TAG_BEHIND] - counts_before[TAG_BEHIND]);
    begin
      int_queue_t expected;
      expected.push_back(log_entry(LOG_TIMEOUT, 40, 0, 4'b0100, 0));
      for (int i = 0; i < 6; i++)
        expected.push_back(log_entry(LOG_BEHIND, 40, 0, 2, 40));
      read_log(entries);
      bench::compare_log("event 40", expected, entries);
    end

    ahb_write(ADDR_TIMEOUT, TIMEOUT_RESET);

    // link 0 misses event 51 and offers 52 while 50 is open
    settle_snapshot();
    read_counters(counts_before);
    first_seen = seen_count();
    next_tag = 50;
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 12);
    first_serial = bench::commit_event();
    for (int link = 1; link < LINKS; link++)
      bench::stage_sparse(link, 12);
    serial = bench::commit_event(4'b1110);
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 6);
    last_serial = bench::commit_event();
    wait_events(first_seen + 3, 8000, "link 0 misses event 51");
    wait_quiet(100, 3000, "link 0 misses event 51");
    bench::check_generated(first_seen, first_serial, last_serial, "link 0 misses event 51", 0);
    settle_snapshot();
    read_counters(counts_after);
    bench::expect_equal("link 0 misses event 51 TAG_AHEAD", 1, counts_after[TAG_AHEAD] - counts_before[TAG_AHEAD]);
    read_log(entries);
    bench::compare_log("link 0 misses event 51", '{log_entry(LOG_AHEAD, 52, 0, 0, 51)}, entries);

    // ENGINE_ENABLE cleared during traffic, then one engine, then all
    first_seen = seen_count();
    set_gaps(20, 1);
    lockstep_events(8, 10, 1, first_serial, last_serial);
    wait_events(first_seen + 2, 12000, "engines cleared");
    ahb_write(ADDR_ENGINE_ENABLE, 32'h0);
    wait_cycles(1500);
    begin
      int words;
      words = seen_words.size() + partial_words.size();
      wait_cycles(1500);
      if (seen_words.size() + partial_words.size() != words)
        bench::fail("ENGINE_ENABLE 0 during traffic: words still leave the block");
    end
    ahb_write(ADDR_ENGINE_ENABLE, 32'h2);
    wait_events(seen_count() + 1, 8000, "one engine");
    ahb_write(ADDR_ENGINE_ENABLE, 32'hF);
    wait_events(first_seen + 8, 30000, "engines set again");
    wait_quiet(200, 5000, "engines set again");
    bench::check_generated(first_seen, first_serial, last_serial, "engines cleared and set again", 0);
    set_gaps(0);

    // the last end-of-event word and the timeout in or near one cycle: the event closes once, and the
    // word counts as behind exactly when the timeout came first
    ahb_write(ADDR_TIMEOUT, 32'd100);
    #600;
    for (int offset = 94; offset <= 112; offset++) begin
      int_queue_t expected;
      string label;
      label = $sformatf("end-of-event word %0d cycles after the first word, TIMEOUT 100", offset);
      settle_snapshot();
      read_counters(counts_before);
      first_seen = seen_count();
      for (int link = 0; link < LINKS; link++)
        bench::stage_sparse(link, 2);
      first_move_time = -1.0;
      serial = bench::commit_event(4'hF, 4'b1000);
      wait (first_move_time >= 0.0);
      while (clk_cycle < first_move_cycle + offset)
        @(negedge clk);
      resume_link(3);
      wait_events(first_seen + 1, 2000, label);
      wait_quiet(100, 2000, label);
      bench::expect_equal({label, ": events"}, 1, seen_count() - first_seen);
      if (seen_count() > first_seen)
        bench::check_event(label, first_seen, serial);
      settle_snapshot();
      read_counters(counts_after);
      read_log(entries);
      if (counts_after[TIMEOUTS] != counts_before[TIMEOUTS]) begin
        expected.push_back(log_entry(LOG_TIMEOUT, serial_tag[serial], 0, 4'b1000, 0));
        expected.push_back(log_entry(LOG_BEHIND, serial_tag[serial], 0, 3, serial_tag[serial]));
      end
      bench::expect_equal({label, ": TIMEOUTS and TAG_BEHIND increase alike"},
                          counts_after[TIMEOUTS] - counts_before[TIMEOUTS],
                          counts_after[TAG_BEHIND] - counts_before[TAG_BEHIND]);
      bench::compare_log(label, expected, entries);
    end

    // a TIMEOUT of 0 turns the timeout off
    ahb_write(ADDR_TIMEOUT, 32'd0);
    #600;
    settle_snapshot();
    read_counters(counts_before);
    first_seen = seen_count();
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 3);
    serial = bench::commit_event(4'hF, 4'b0001);
    wait_cycles(3000);
    if (seen_count() != first_seen)
      bench::fail("TIMEOUT 0: the event closed while link 0 held its end-of-event word");
    resume_link(0);
    wait_events(first_seen + 1, 2000, "TIMEOUT 0");
    if (seen_count() > first_seen)
      bench::check_event("TIMEOUT 0", first_seen, serial);
    settle_snapshot();
    read_counters(counts_after);
    bench::expect_equal("TIMEOUT 0 TIMEOUTS", 0, counts_after[TIMEOUTS] - counts_before[TIMEOUTS]);
    ahb_write(ADDR_TIMEOUT, TIMEOUT_RESET);

    // two writes one hclk cycle apart during traffic
    config_writes_in_traffic('{4'h7, 4'hF, 4'hF}, 1, "two LINK_ENABLE writes one cycle apart");

    // rst_n alone mid-event while the links go on
    core_reset_in_traffic(10, 10, 0, 50, 1, "rst_n mid-event");

    // the first transfer after hresetn
    fabric_reset();
    ahb_items = '{};
    ahb_items.push_back(bench::transfer(1, ADDR_LINK_ENABLE, 32'h5));
    ahb_items.push_back(bench::transfer(0, ADDR_LINK_ENABLE));
    ahb_execute(1);
    bench::expect_equal("LINK_ENABLE written in the first hclk cycle after hresetn", 32'h5, ahb_items[1].read_data);
    #600;
    set_link_states(4'h5);
    check_applied_links("LINK_ENABLE written in the first cycle after hresetn");
  endtask

  // the staged rois as one event; returns MODULE_CYCLES_MAX once the event has left
  task automatic timed_event(string label, output bit [31:0] longest);
    int first_seen;
    int serial;
    first_seen = seen_count();
    serial = bench::commit_event();
    wait_events(first_seen + 1, 6000, label);
    if (seen_count() > first_seen)
      bench::check_event(label, first_seen, serial);
    settle_snapshot();
    ahb_read(ADDR_MODULE_CYCLES_MAX, longest);
    bench::check_module_cycles(label, longest);
  endtask

  task automatic fresh_core();
    core_reset_at(5.0 + $urandom_range(1000) / 100.0);
    #600;
  endtask

  function automatic void stage_first_module(int variant);
    case (variant)
      0: bench::stage_columns(0, 3);
      1: bench::stage_nested(0, 3, 0);
      default: bench::stage_nested(0, 2, 0);
    endcase
  endfunction

  // test: engines
  task automatic run_engines();
    bit [31:0] data;
    int engines;
    int first_seen;
    int serial;

    startup();
    next_tag = 1;
    output_ready_percent = 100;
    set_gaps(0);
    ahb_read(ADDR_CONFIG, data);
    engines = int'(data[7:0]);

    // every engine alone on sixteen open runs, and on a run that an add widens
    for (int engine = 0; engine < engines; engine++) begin
      string label;
      label = $sformatf("engine %0d alone", engine);
      ahb_write(ADDR_ENGINE_ENABLE, 32'd1 << engine);
      #600;
      first_seen = seen_count();
      bench::stage_comb(6, 16);
      bench::stage_widened(11);
      serial = bench::commit_event();
      wait_events(first_seen + 1, 8000, label);
      bench::check_generated(first_seen, serial, serial, label, 0);
    end

    // MODULE_CYCLES_MAX over three modules on engines 0 and 2. The first module is short and takes
    // engine 0, the longest takes engine 2, and the third waits for engine 0. Empty modules ahead of
    // the longest delay its start by about a cycle each, so that at some offset both engines finish
    // in the same cycle.
    ahb_write(ADDR_ENGINE_ENABLE, 32'h5);
    #600;
    begin
      bit [31:0] short_alone [3];
      bit [31:0] longest_alone;
      bit [31:0] third_alone;
      bit [31:0] expected;

      fresh_core();
      bench::stage_nested(1, 7, 1);
      timed_event("longest module alone", longest_alone);
      fresh_core();
      bench::stage_nested(15, 5, 0);
      timed_event("third module alone", third_alone);
      for (int variant = 0; variant < 3; variant++) begin
        fresh_core();
        stage_first_module(variant);
        timed_event($sformatf("short module %0d alone", variant), short_alone[variant]);
      end

      for (int variant = 0; variant < 3; variant++) begin
        expected = short_alone[variant] > longest_alone ? short_alone[variant] : longest_alone;
        expected = third_alone > expected ? third_alone : expected;
        for (int offset = 1; offset < 15; offset++) begin
          string label;
          label = $sformatf("MODULE_CYCLES_MAX with short module %0d and the longest as module %0d", variant,
                            offset);
          fresh_core();
          stage_first_module(variant);
          bench::stage_nested(offset, 7, 1);
          bench::stage_nested(15, 5, 0);
          timed_event(label, data);
          bench::expect_equal(label, expected, data);
        end
      end
    end
    ahb_write(ADDR_ENGINE_ENABLE, (32'd1 << engines) - 1);
  endtask

  // registers, STATUS and counters as errored writes must leave them
  task automatic expect_unchanged(bit [3:0] link_enable, bit [31:0] engine_enable, bit [15:0] timeout,
                                  bit [31:0] status, longint counters [COUNTER_COUNT], string label);
    longint values [COUNTER_COUNT];
    expect_registers(link_enable, engine_enable, timeout, label);
    expect_register(ADDR_STATUS, status, label);
    expect_register(ADDR_CONFIG, 32'h4, label);
    settle_snapshot();
    read_counters(values, label);
    for (int i = 0; i < COUNTER_COUNT; i++)
      bench::expect_equal({label, counter_name(i)}, counters[i], values[i]);
  endtask

  // errored writes between STATUS reads while the copy of one TIMEOUT write waits for the core. Once the
  // copy is seen waiting, no read may show a write waiting for the next copy, and once it is seen
  // acknowledged, none may show a new copy. Returns the errored writes right behind a read of a waiting copy.
  task automatic errors_during_copy(int offset, output int met);
    bit [11:0] targets [5];
    string label;
    bit copy_seen;
    bit copy_done;

    targets = '{ADDR_STATUS, ADDR_LOG_DATA, ADDR_ID, 12'h018, 12'h40C};
    label = $sformatf("errored writes %0d cycles after a TIMEOUT write: ", offset);
    #600;
    expect_register(ADDR_STATUS, 0, {label, "before: "});
    ahb_items = '{};
    ahb_items.push_back(bench::transfer(1, ADDR_TIMEOUT, 32'h0200 + offset));
    for (int i = 0; i < offset; i++)
      ahb_items.push_back(bench::transfer(0, 12'h000, 0, 3'd2, 2'b00, 1'b0));
    foreach (targets[i]) begin
      ahb_items.push_back(bench::transfer(0, ADDR_STATUS));
      ahb_items.push_back(bench::transfer(1, targets[i], 32'hFFFF_FFFF));
    end
    ahb_items.push_back(bench::transfer(0, ADDR_STATUS));
    ahb_items.push_back(bench::transfer(0, ADDR_TIMEOUT));
    ahb_execute();

    met = 0;
    copy_seen = 0;
    copy_done = 0;
    for (int i = 0; i <= 5; i++) begin
      bit [31:0] status;
      status = ahb_items[1 + offset + 2 * i].read_data;
      if (status[31:2] != 0)
        bench::fail($sformatf("%sSTATUS read %0d is 0x%08h, the log is empty", label, i, status));
      if (copy_seen && status[1])
        bench::fail($sformatf("%sSTATUS read %0d is 0x%08h, a write waits after its copy was made", label, i,
                              status));
      if (copy_done && status[0])
        bench::fail($sformatf("%sSTATUS read %0d is 0x%08h, a new copy after the acknowledge", label, i, status));
      if (status[0] && i < 5)
        met++;
      if (status[0])
        copy_seen = 1;
      else if (copy_seen)
        copy_done = 1;
    end
    bench::expect_equal({label, "TIMEOUT"}, 32'h0200 + offset, ahb_items[ahb_items.size() - 1].read_data);
    #600;
    expect_register(ADDR_STATUS, 0, {label, "after: "});
  endtask

  // test: revision2
  task automatic run_revision2();
    bit [11:0] read_only [15];
    bit [11:0] unlisted [30];
    bit [31:0] status;
    longint counters [COUNTER_COUNT];
    int_queue_t expected;
    int_queue_t entries;
    ahb_transfer_t cancelled;
    int serial;
    int met;

    startup();
    next_tag = 30;
    output_ready_percent = 100;
    set_gaps(0);
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_CONFIG, ADDR_EVENTS, ADDR_ROIS, ADDR_CLIP_DROPS, ADDR_OVERFLOW_DROPS,
                  ADDR_TAG_AHEAD, ADDR_TAG_BEHIND, ADDR_DISABLED_DISCARDS, ADDR_TIMEOUTS, ADDR_RECTANGLES,
                  ADDR_LOG_LOST, ADDR_MODULE_CYCLES_MAX, ADDR_LOG_DATA};
    unlisted = '{12'h018, 12'h01C, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h064, 12'h068, 12'h07C,
                 12'h080, 12'h0FC, 12'h100, 12'h104, 12'h108, 12'h10C, 12'h204, 12'h400, 12'h404, 12'h408,
                 12'h40C, 12'h460, 12'h804, 12'h808, 12'h80C, 12'hC04, 12'hC08, 12'hC0C, 12'hFF8, 12'hFFC};
    expect_register(ADDR_ID, ID_VALUE, "revision 2 identifier: ");

    // errored writes in the first hclk cycle after hresetn
    fabric_reset();
    ahb_items = '{};
    ahb_items.push_back(bench::transfer(1, 12'h404, 32'h0));
    ahb_items.push_back(bench::transfer(1, ADDR_STATUS, 32'hFFFF_FFFF));
    ahb_items.push_back(bench::transfer(0, ADDR_LINK_ENABLE));
    ahb_execute(1);
    bench::expect_equal("LINK_ENABLE behind errored writes in the first hclk cycle after hresetn", 32'hF,
                        ahb_items[2].read_data);
    #600;
    expect_registers(4'hF, 32'hF, 16'(TIMEOUT_RESET), "errored writes after hresetn: ");
    expect_register(ADDR_STATUS, 0, "errored writes after hresetn: ");

    // one event held open, and six words behind it for the log
    hold_event(serial, "event held for the log");
    for (int i = 0; i < 6; i++) begin
      int tag;
      tag = (serial_tag[serial] - 1 - i + 256) % 256;
      send_held(i % 4, roi_word(tag, i, 5, 6, 7, 8));
      expected.push_back(log_entry(LOG_BEHIND, tag, 0, i % 4, serial_tag[serial]));
      wait_held(3, 100, "behind words");
    end
    release_event(serial, "event held for the log");

    // registers away from their reset values
    ahb_write(ADDR_LINK_ENABLE, 32'h5);
    ahb_write(ADDR_ENGINE_ENABLE, 32'hA);
    ahb_write(ADDR_TIMEOUT, 32'h1C3A);
    #600;
    settle_snapshot();
    read_counters(counters, "before the errored writes");
    ahb_read(ADDR_STATUS, status);
    bench::expect_equal("STATUS before the errored writes", 32'h0600, status);

    // every read-only register and unlisted addresses, one write at a time, then back to back
    foreach (read_only[i])
      ahb_write(read_only[i], 32'hFFFF_FFFF);
    foreach (unlisted[i])
      ahb_write(unlisted[i], 32'hFFFF_FFFF);
    ahb_items = '{};
    foreach (read_only[i])
      ahb_items.push_back(bench::transfer(1, read_only[i], 32'h0));
    foreach (unlisted[i])
      ahb_items.push_back(bench::transfer(1, unlisted[i], 32'h0));
    ahb_execute();
    foreach (unlisted[i])
      expect_register(unlisted[i], 0, "unlisted address after errored writes: ");
    expect_unchanged(4'h5, 32'hA, 16'h1C3A, status, counters, "after errored writes: ");

    // errored writes next to RW writes, reads and LOG_DATA pops
    ahb_items = '{};
    ahb_items.push_back(bench::transfer(1, ADDR_LINK_ENABLE, 32'h3));
    ahb_items.push_back(bench::transfer(1, ADDR_ID, 32'h0));
    ahb_items.push_back(bench::transfer(0, ADDR_LINK_ENABLE));
    ahb_items.push_back(bench::transfer(1, ADDR_STATUS, 32'hFFFF_FFFF));
    ahb_items.push_back(bench::transfer(1, ADDR_TIMEOUT, 32'h0123));
    ahb_items.push_back(bench::transfer(1, 12'h404, 32'h0));
    ahb_items.push_back(bench::transfer(1, 12'h808, 32'h0));
    ahb_items.push_back(bench::transfer(0, ADDR_TIMEOUT));
    ahb_items.push_back(bench::transfer(1, ADDR_ENGINE_ENABLE, 32'h6));
    ahb_items.push_back(bench::transfer(1, 12'hC0C, 32'hFFFF_FFFF));
    ahb_items.push_back(bench::transfer(0, ADDR_ENGINE_ENABLE));
    ahb_items.push_back(bench::transfer(0, ADDR_ID));
    ahb_items.push_back(bench::transfer(1, ADDR_LOG_DATA, 32'h0));
    ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA));
    ahb_items.push_back(bench::transfer(1, ADDR_LOG_DATA, 32'hFFFF_FFFF));
    ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA));
    ahb_items.push_back(bench::transfer(1, 12'h05C, 32'h0));
    cancelled = bench::transfer(0, ADDR_LOG_DATA);
    cancelled.cancel_after_error = 1;
    ahb_items.push_back(cancelled);
    ahb_items.push_back(bench::transfer(0, ADDR_LOG_DATA));
    ahb_items.push_back(bench::transfer(0, ADDR_STATUS));
    ahb_execute();
    bench::expect_equal("LINK_ENABLE read behind an errored write", 32'h3, ahb_items[2].read_data);
    bench::expect_equal("TIMEOUT after an RW write and two errored writes", 32'h123, ahb_items[7].read_data);
    bench::expect_equal("ENGINE_ENABLE read behind an errored write", 32'h6, ahb_items[10].read_data);
    bench::expect_equal("ID read behind errored writes", ID_VALUE, ahb_items[11].read_data);
    if (ahb_items[17].trans != 2'b00)
      bench::fail("the LOG_DATA read held through an ERROR was not cancelled");
    bench::expect_equal("log entries waiting after three pops", 3, ahb_items[19].read_data[12:8]);
    entries.push_back(int'(ahb_items[13].read_data));
    entries.push_back(int'(ahb_items[15].read_data));
    entries.push_back(int'(ahb_items[18].read_data));
    begin
      int_queue_t rest;
      read_log(rest);
      foreach (rest[i])
        entries.push_back(rest[i]);
    end
    bench::compare_log("log around errored writes", expected, entries);
    expect_registers(4'h3, 32'h6, 16'h0123, "after errored writes next to RW writes: ");

    // errored writes while a configuration copy waits
    met = 0;
    for (int offset = 0; offset < 6; offset++) begin
      int count;
      errors_during_copy(offset, count);
      met += count;
    end
    if (met == 0)
      bench::fail("no errored write came right behind a STATUS read of a waiting copy");

    // errored writes in the first hclk cycle after rst_n
    ahb_write(ADDR_LINK_ENABLE, 32'hF);
    ahb_write(ADDR_ENGINE_ENABLE, 32'hF);
    ahb_write(ADDR_TIMEOUT, 32'h0321);
    #600;
    @(negedge hclk);
    #(bench::clear_time($realtime + 1.0, 0.0) - $realtime);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    @(posedge hclk);
    #(bench::clear_time($realtime + 1.0, 0.0) - $realtime);
    rst_n = 1'b1;
    ahb_items = '{};
    ahb_items.push_back(bench::transfer(1, 12'h40C, 32'h0));
    ahb_items.push_back(bench::transfer(0, ADDR_TIMEOUT));
    ahb_items.push_back(bench::transfer(1, ADDR_EVENTS, 32'hFFFF_FFFF));
    ahb_items.push_back(bench::transfer(1, ADDR_LOG_DATA, 32'h0));
    ahb_execute();
    bench::expect_equal("TIMEOUT behind an errored write in the first hclk cycle after rst_n", 32'h321,
                        ahb_items[1].read_data);
    #600;
    expect_registers(4'hF, 32'hF, 16'h0321, "errored writes after rst_n: ");
    expect_register(ADDR_STATUS, 0, "errored writes after rst_n: ");
    expect_register(ADDR_LOG_DATA, 0, "errored writes after rst_n: ");
    check_epoch_counters("errored writes after rst_n");
    set_link_states(4'hF);
    check_applied_links("after errored writes");
  endtask

  // counter increases since a read
  task automatic expect_increases(longint earlier [COUNTER_COUNT], int_queue_t counters, int_queue_t increases,
                                  string label);
    longint later [COUNTER_COUNT];
    settle_snapshot();
    read_counters(later, label);
    foreach (counters[i])
      bench::expect_equal($sformatf("%s %s increase", label, counter_name(counters[i])), increases[i],
                          later[counters[i]] - earlier[counters[i]]);
  endtask

  // the links in the mask have sent every queued word
  task automatic wait_sent(bit [LINKS-1:0] links, int cycles);
    for (int link = 0; link < LINKS; link++)
      while (links[link] && link_queue[link].size() > 0)
        @(negedge clk);
    wait_cycles(cycles);
  endtask

  // a timeout event: the links in late stop ahead of their end-of-event words
  task automatic timeout_event(int tag, int rois, bit [LINKS-1:0] late, output int serial, input string label);
    int first_seen;
    first_seen = seen_count();
    next_tag = tag;
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, rois);
    serial = bench::commit_event(4'hF, late);
    wait_events(first_seen + 1, 3000, label);
    if (seen_count() > first_seen)
      bench::check_event(label, first_seen, serial);
  endtask

  // a whole event on every link with the given tag
  task automatic whole_event(int tag, int rois, string label);
    int first_seen;
    int serial;
    first_seen = seen_count();
    next_tag = tag;
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, rois);
    serial = bench::commit_event();
    wait_events(first_seen + 1, 3000, label);
    wait_quiet(50, 3000, label);
    bench::expect_equal({label, ": events"}, 1, seen_count() - first_seen);
    bench::check_generated(first_seen, serial, serial, label, 0);
  endtask

  // test: resume
  task automatic run_resume();
    longint counts_before [COUNTER_COUNT];
    int_queue_t entries;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;
    int closed;
    string label;

    startup();
    output_ready_percent = 100;
    set_gaps(0);

    // every link disabled for 190 events
    fresh_core();
    bench::clear_expected_counters();
    next_tag = 200;
    first_seen = seen_count();
    bench::stage_sparse(0, 1);
    serial = bench::commit_event();
    wait_events(first_seen + 1, 3000, "event before the disable");
    wait_quiet(50, 3000, "event before the disable");
    bench::check_generated(first_seen, serial, serial, "event before the disable");

    ahb_write(ADDR_LINK_ENABLE, 32'h0);
    #600;
    first_seen = seen_count();
    for (int e = 0; e < 190; e++) begin
      bench::stage_sparse(e % LINKS, 1);
      void'(bench::commit_event());
    end
    expected_counters[DISABLED_DISCARDS] += 190 * (LINKS + 1);
    wait_quiet(100, 6000, "190 events while disabled");
    if (seen_count() != first_seen || partial_words.size() != 0)
      bench::fail("190 events while disabled: words left the block");
    check_counters("190 events while disabled");

    // every link joins with tag 135, then 136 to 155 leave whole
    ahb_write(ADDR_LINK_ENABLE, 32'hF);
    #600;
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 1);
    void'(bench::commit_event());
    expected_counters[DISABLED_DISCARDS] += 2 * LINKS;
    wait_quiet(100, 3000, "join after 190 disabled events");
    if (seen_count() != first_seen || partial_words.size() != 0)
      bench::fail("join after 190 disabled events: words of the joining event left the block");
    label = "events after the join";
    lockstep_events(20, 3, 0, first_serial, last_serial);
    wait_events(first_seen + 20, 40000, label);
    wait_quiet(100, 5000, label);
    bench::expect_equal({label, ": events"}, 20, seen_count() - first_seen);
    bench::check_generated(first_seen, first_serial, last_serial, label);
    check_counters(label);
    read_log(entries);
    bench::compare_log(label, '{}, entries);

    // the tags restart: events 218 to 101 follow event 90
    fresh_core();
    bench::clear_expected_counters();
    next_tag = 90;
    label = "tags restarting after event 90";
    first_seen = seen_count();
    lockstep_events(1, 1, 1, first_serial, last_serial);
    wait_events(first_seen + 1, 3000, label);
    wait_quiet(50, 3000, label);
    next_tag = 90 + 128;
    lockstep_events(140, 1, 1, serial, last_serial);
    wait_events(first_seen + 141, 140 * 600 + 5000, label);
    wait_quiet(100, 5000, label);
    bench::expect_equal({label, ": events"}, 141, seen_count() - first_seen);
    bench::check_generated(first_seen, first_serial, last_serial, label);
    check_counters(label);
    read_log(entries);
    bench::compare_log(label, '{}, entries);

    // links 1 and 2 cut off by the timeout: their late words of event 60 are dropped, and link 2's
    // end-of-event word of 60 ends its state. link 1's word of 57 ends its state and opens 57, and its
    // end-of-event word of 60 is then ahead of 57 and opens 60 again once 57 closes. both close by the
    // timeout, and links 0, 2 and 3 owe 57 to 60 until their words of 55.
    ahb_write(ADDR_TIMEOUT, 32'd200);
    fresh_core();
    settle_snapshot();
    read_counters(counts_before);
    first_seen = seen_count();
    next_tag = 60;
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 4);
    stage[1].insert(2, '{64'd0, -1, 1'b1});
    serial = bench::commit_event(4'hF, 4'b0100);
    closed = serial_tag[serial];
    label = "links 1 and 2 cut off from event 60";
    wait_events(first_seen + 1, 3000, label);
    if (seen_count() > first_seen)
      bench::check_event(label, first_seen, serial, '{-1, 2, -1, -1});
    link_queue[1].insert(link_queue[1].size() - 1, '{roi_word(closed - 3, 5, 1, 2, 3, 4), -1, 1'b0});
    resume_link(2);
    wait_sent(4'b0100, 20);
    forget_tag(closed);
    resume_link(1);
    wait_events(first_seen + 3, 3000, label);
    wait_quiet(100, 2000, label);
    bench::expect_equal({label, ": events"}, 3, seen_count() - first_seen);
    if (seen_count() > first_seen + 1) begin
      bench::expect_equal({label, ": tag of the second event"}, closed - 3, seen_tag[first_seen + 1]);
      bench::check_words({label, ": event 57"}, expected_event(closed - 3, '{roi_word(closed - 3, 5, 1, 2, 3, 4)}),
                         bench::seen_event(first_seen + 1));
    end
    if (seen_count() > first_seen + 2) begin
      bench::expect_equal({label, ": tag of the third event"}, closed, seen_tag[first_seen + 2]);
      bench::check_words({label, ": event 60 again"}, expected_event(closed, '{}), bench::seen_event(first_seen + 2));
    end
    expect_increases(counts_before, '{EVENTS, ROIS, TIMEOUTS, TAG_BEHIND, TAG_AHEAD}, '{3, 15, 3, 3, 1}, label);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, closed, 0, 4'b0110, 0),
                                log_entry(LOG_BEHIND, closed, 0, 2, closed),
                                log_entry(LOG_BEHIND, closed, 0, 1, closed),
                                log_entry(LOG_BEHIND, closed, 0, 1, closed),
                                log_entry(LOG_AHEAD, closed, 0, 1, closed - 3),
                                log_entry(LOG_TIMEOUT, closed - 3, 0, 4'b1101, 0),
                                log_entry(LOG_TIMEOUT, closed, 0, 4'b1101, 0)}, entries);
    settle_snapshot();
    read_counters(counts_before);
    whole_event(closed - 5, 3, "event 55 after the cut-off links ended");
    expect_increases(counts_before, '{EVENTS, TIMEOUTS, TAG_BEHIND, TAG_AHEAD}, '{1, 0, 0, 0},
                     "event 55 after the cut-off links ended");

    // a normal close cuts off no link, so its own tag may open the next event
    forget_tag(closed - 5);
    settle_snapshot();
    read_counters(counts_before);
    whole_event(closed - 5, 2, "event 55 again after its normal close");
    expect_increases(counts_before, '{EVENTS, TAG_BEHIND}, '{1, 0}, "event 55 again after its normal close");

    // with link 3 cut off from event 120, a word of 120 from link 0 opens a new event 120. link 3's late
    // end-of-event word is dropped there, and its own part of the new 120 follows.
    settle_snapshot();
    read_counters(counts_before);
    timeout_event(120, 2, 4'b1000, serial, "link 3 cut off from event 120");
    forget_tag(120);
    label = "event 120 opened again by link 0";
    first_seen = seen_count();
    next_tag = 120;
    bench::stage_sparse(0, 2);
    for (int link = 1; link < 3; link++) begin
      stage[link].push_back('{64'd0, -1, 1'b1});
      bench::stage_sparse(link, 2);
    end
    bench::stage_sparse(3, 2);
    serial = bench::commit_event();
    wait_sent(4'b0001, 30);
    resume_link(1);
    resume_link(2);
    wait_sent(4'b0110, 30);
    resume_link(3);
    wait_events(first_seen + 1, 3000, label);

    // quiet for longer than the timeout, so a second event 120 would have left
    wait_quiet(300, 3000, label);
    bench::expect_equal({label, ": events"}, 1, seen_count() - first_seen);
    if (seen_count() > first_seen)
      bench::check_event(label, first_seen, serial);
    expect_increases(counts_before, '{EVENTS, TIMEOUTS, TAG_BEHIND, TAG_AHEAD}, '{2, 1, 1, 0}, label);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 120, 0, 4'b1000, 0),
                                log_entry(LOG_BEHIND, 120, 0, 3, 120)}, entries);

    // link 1 cut off from event 150 skips its end-of-event word and opens 151 with an ahead word;
    // 151 closes normally and frees link 1, so event 130 is taken
    settle_snapshot();
    read_counters(counts_before);
    timeout_event(150, 2, 4'b0010, serial, "link 1 cut off from event 150");
    link_queue[1].delete();
    label = "event 151 opened by the cut-off link";
    first_seen = seen_count();
    for (int link = 0; link < LINKS; link++) begin
      if (link != 1)
        stage[link].push_back('{64'd0, -1, 1'b1});
      bench::stage_sparse(link, 2);
    end
    serial = bench::commit_event();
    wait_sent(4'b0010, 30);
    resume_link(0);
    resume_link(2);
    resume_link(3);
    wait_events(first_seen + 1, 3000, label);
    wait_quiet(50, 3000, label);
    bench::expect_equal({label, ": events"}, 1, seen_count() - first_seen);
    if (seen_count() > first_seen)
      bench::check_event(label, first_seen, serial);
    whole_event(130, 2, "event 130 after a normal close of 151");
    expect_increases(counts_before, '{EVENTS, TIMEOUTS, TAG_BEHIND, TAG_AHEAD}, '{3, 1, 0, 0},
                     "event 130 after a normal close of 151");
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 150, 0, 4'b0010, 0)}, entries);

    // link 2 cut off from event 30 leaves that state when it is disabled, and joins again
    settle_snapshot();
    read_counters(counts_before);
    timeout_event(30, 2, 4'b0100, serial, "link 2 cut off from event 30");
    label = "link 2 disabled after the cut";
    ahb_write(ADDR_LINK_ENABLE, 32'hB);
    #600;
    resume_link(2);
    wait_quiet(50, 2000, label);
    ahb_write(ADDR_LINK_ENABLE, 32'hF);
    #600;
    next_tag = 250;
    bench::stage_sparse(2, 1);
    void'(bench::commit_event(4'b0100));
    wait_quiet(50, 2000, label);
    whole_event(10, 2, "event 10 after link 2 joined again");
    expect_increases(counts_before, '{EVENTS, TIMEOUTS, TAG_BEHIND, TAG_AHEAD, DISABLED_DISCARDS},
                     '{2, 1, 0, 0, 3}, "event 10 after link 2 joined again");
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 30, 0, 4'b0100, 0)}, entries);

    // the oldest head opens the event: after 70 closes, links 0, 2 and 3 offer 71 and link 1 offers 198,
    // a restart 128 ahead of 70. 71 opens, 198 is ahead of it, and 198 follows.
    ahb_write(ADDR_TIMEOUT, TIMEOUT_RESET);
    #600;
    settle_snapshot();
    read_counters(counts_before);
    label = "heads 71 and 198 after event 70";
    first_seen = seen_count();
    next_tag = 70;
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 1);
    first_serial = bench::commit_event(4'hF, 4'b1000);
    for (int link = 0; link < LINKS; link++)
      if (link != 1)
        bench::stage_sparse(link, 1);
    void'(bench::commit_event(4'b1101));
    next_tag = 198;
    for (int link = 0; link < LINKS; link++)
      bench::stage_sparse(link, 1);
    last_serial = bench::commit_event();
    wait_sent(4'b0111, 40);
    resume_link(3);
    wait_events(first_seen + 3, 6000, label);
    wait_quiet(50, 3000, label);
    bench::expect_equal({label, ": events"}, 3, seen_count() - first_seen);
    bench::check_generated(first_seen, first_serial, last_serial, label, 0);
    expect_increases(counts_before, '{EVENTS, TIMEOUTS, TAG_BEHIND, TAG_AHEAD}, '{3, 0, 0, 1}, label);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_AHEAD, 198, 0, 1, 71)}, entries);
  endtask

  // an event opened by link 1's roi, or by link 0's when link 1 is cut, and closed by the timeout with one
  // link cut off. that link sends one roi first when early_roi is set; its late roi, far from the generated
  // ones, and its end-of-event word wait behind a pause.
  task automatic cut_off_event(int tag, int cut_link, bit early_roi, output int serial, input string label);
    int first_seen;
    int opener;
    int prefix [LINKS];
    first_seen = seen_count();
    opener = cut_link == 1 ? 0 : 1;
    next_tag = tag;
    for (int link = 0; link < LINKS; link++) begin
      if (link != opener)
        stage[link].push_back('{64'd0, -1, 1'b1});
      if (link != cut_link || early_roi)
        bench::stage_sparse(link, 1);
      if (link == cut_link) begin
        stage[link].push_back('{64'd0, -1, 1'b1});
        bench::stage_box(link, 4 * link, 600, 700, 100, 180);
      end
    end
    serial = bench::commit_event();
    wait_sent(LINKS'(1 << opener), 20);
    for (int link = 0; link < LINKS; link++)
      if (link != opener)
        resume_link(link);

    wait_events(first_seen + 1, 3000, label);
    prefix = '{-1, -1, -1, -1};
    prefix[cut_link] = early_roi;
    if (seen_count() > first_seen)
      bench::check_event(label, first_seen, serial, prefix);
    bench::account_event(serial, prefix);
    expected_counters[TIMEOUTS]++;
  endtask

  // cut-off events of one link in a row; its late words of all of them wait, in order, behind one pause
  task automatic owe_tags(int_queue_t tags, int cut_link, output int serial, input string label);
    link_entry_t late [$];
    foreach (tags[e]) begin
      cut_off_event(tags[e], cut_link, 0, serial, label);
      void'(link_queue[cut_link].pop_front());
      foreach (link_queue[cut_link][i])
        late.push_back(link_queue[cut_link][i]);
      link_queue[cut_link].delete();
    end
    queue_pause(cut_link);
    foreach (late[i])
      link_queue[cut_link].push_back(late[i]);
  endtask

  task automatic owe_events(int tag, int count, int cut_link, output int serial, input string label);
    int_queue_t tags;
    for (int e = 0; e < count; e++)
      tags.push_back((tag + e) % 256);
    owe_tags(tags, cut_link, serial, label);
  endtask

  // the cut-off events and the generated events after them, each exactly once
  task automatic check_restart(int first_seen, int first_serial, int last_serial, string label, int cut_events = 1);
    int events;
    events = cut_events + last_serial - first_serial + 1;
    wait_events(first_seen + events, 6000, label);

    // an event opened again leaves only through the timeout, hence the long quiet wait
    wait_quiet(400, 8000, label);
    bench::expect_equal({label, ": events"}, events, seen_count() - first_seen);
    bench::check_generated(first_seen + cut_events, first_serial, last_serial, label);
    check_counters(label);
  endtask

  // the links in the mask have sent all but their last queued words
  task automatic wait_left(bit [LINKS-1:0] links, int left, int cycles);
    for (int link = 0; link < LINKS; link++)
      while (links[link] && link_queue[link].size() > left)
        @(negedge clk);
    wait_cycles(cycles);
  endtask

  // link 0 cut off from count events in a row sends one late roi and the end-of-event word of each, then
  // its parts of the six events after them. the other links send theirs 40 cycles after its first part.
  task automatic owed_run(int tag, int count, string label);
    int_queue_t entries;
    int_queue_t expected;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;

    fresh_core();
    bench::clear_expected_counters();
    first_seen = seen_count();
    owe_events(tag, count, 0, serial, label);
    for (int link = 1; link < LINKS; link++)
      queue_pause(link);
    next_tag = (tag + count) % 256;
    lockstep_events(6, 1, 1, first_serial, last_serial);
    resume_link(0);
    wait_left(4'b0001, 10, 40);
    for (int link = 1; link < LINKS; link++)
      resume_link(link);
    expected_counters[TAG_BEHIND] += 2 * count;
    check_restart(first_seen, first_serial, last_serial, label, count);

    for (int e = 0; e < count; e++)
      expected.push_back(log_entry(LOG_TIMEOUT, tag + e, 0, 4'b0001, 0));
    for (int e = 0; e < count; e++)
      repeat (2)
        expected.push_back(log_entry(LOG_BEHIND, tag + e, 0, 0, tag + count - 1));
    read_log(entries);
    bench::compare_log(label, expected, entries);
  endtask

  // link 1 sends one roi of 61 in time and one late, without an end-of-event word, then its parts of
  // 220 to 225, 40 cycles ahead of the other links or 40 cycles after them
  task automatic stopped_run(bit others_first, string label);
    int_queue_t entries;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;

    fresh_core();
    bench::clear_expected_counters();
    first_seen = seen_count();
    cut_off_event(61, 1, 1, serial, label);
    void'(link_queue[1].pop_back());
    if (!others_first)
      for (int link = 0; link < LINKS; link++)
        if (link != 1)
          queue_pause(link);
    next_tag = 220;
    lockstep_events(6, 1, 1, first_serial, last_serial);
    if (others_first) begin
      wait_left(4'b1101, 10, 40);
      resume_link(1);
    end else begin
      resume_link(1);
      wait_left(4'b0010, 10, 40);
      for (int link = 0; link < LINKS; link++)
        if (link != 1)
          resume_link(link);
    end
    expected_counters[TAG_BEHIND]++;
    check_restart(first_seen, first_serial, last_serial, label);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 61, 0, 4'b0010, 0),
                                log_entry(LOG_BEHIND, 61, 0, 1, others_first ? 220 : 61)}, entries);
  endtask

  // an event opened by an roi of the opener and closed by the timeout, the silent links sending nothing
  task automatic silent_event(int tag, int opener, bit [LINKS-1:0] silent, output int serial, input string label);
    int first_seen;
    first_seen = seen_count();
    next_tag = tag;
    for (int link = 0; link < LINKS; link++) begin
      if (link != opener)
        stage[link].push_back('{64'd0, -1, 1'b1});
      bench::stage_sparse(link, 1);
    end
    serial = bench::commit_event(~silent);
    wait_sent(LINKS'(1 << opener), 20);
    for (int link = 0; link < LINKS; link++)
      if (link != opener && !silent[link])
        resume_link(link);

    wait_events(first_seen + 1, 3000, $sformatf("%s, event %0d", label, tag));
    if (seen_count() > first_seen)
      bench::check_event($sformatf("%s, event %0d", label, tag), first_seen, serial);
    bench::account_event(serial);
    expected_counters[TIMEOUTS]++;
  endtask

  // link 2 cut off from 189 stays silent while the tags restart behind it and run up to 188, then every
  // link sends 189 to 195, link 2 40 cycles ahead of the others or 40 cycles after them. link 2 still owes
  // 189, so its words of 189 are late and its words from 190 on are taken.
  task automatic restart_behind(int behind, bit others_first, string label);
    int_queue_t entries;
    int_queue_t seen;
    int_queue_t expected;
    int prefix [LINKS];
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;
    int cut_events;

    fresh_core();
    bench::clear_expected_counters();
    first_seen = seen_count();
    cut_events = behind + 1;

    // the log is read after each event, since the timeouts alone can fill it
    for (int e = 0; e < cut_events; e++) begin
      int tag;
      tag = e == 0 ? 189 : 189 - behind + e - 1;
      silent_event(tag, 0, 4'b0100, serial, label);
      expected.push_back(log_entry(LOG_TIMEOUT, tag, 0, 4'b0100, 0));
      read_log(entries);
      foreach (entries[i])
        seen.push_back(entries[i]);
    end

    forget_tag(189);
    if (others_first) begin
      queue_pause(2);
    end else begin
      for (int link = 0; link < LINKS; link++)
        if (link != 2)
          queue_pause(link);
    end
    next_tag = 189;
    lockstep_events(7, 1, 1, first_serial, last_serial);
    if (others_first) begin
      wait_left(4'b1011, 12, 40);
      resume_link(2);
    end else begin
      wait_left(4'b0100, 10, 40);
      for (int link = 0; link < LINKS; link++)
        if (link != 2)
          resume_link(link);
    end

    // with the others first, 189 opens again without link 2, whose word of 190 is ahead and closes it.
    // with link 2 first, its word of 190 opens 190, and the words of 189 from the others are behind it.
    prefix = '{-1, -1, 0, -1};
    if (others_first) begin
      bench::account_event(first_serial, prefix);
      expected_counters[TAG_BEHIND] += 2;
      expected_counters[TAG_AHEAD]++;
      repeat (2)
        expected.push_back(log_entry(LOG_BEHIND, 189, 0, 2, 189));
      expected.push_back(log_entry(LOG_AHEAD, 190, 0, 2, 189));
      check_restart(first_seen, first_serial + 1, last_serial, label, cut_events + 1);
      if (seen_count() > first_seen + cut_events) begin
        bench::expect_equal({label, ": tag of the event after 188"}, 189, seen_tag[first_seen + cut_events]);
        bench::check_event({label, ": event 189 again"}, first_seen + cut_events, first_serial, prefix);
      end
    end else begin
      expected_counters[TAG_BEHIND] += 8;
      repeat (2)
        expected.push_back(log_entry(LOG_BEHIND, 189, 0, 2, 188));
      for (int link = 0; link < LINKS; link++)
        if (link != 2)
          repeat (2)
            expected.push_back(log_entry(LOG_BEHIND, 189, 0, link, 190));
      check_restart(first_seen, first_serial + 1, last_serial, label, cut_events);
    end

    // the round-robin order of words that several links present in one cycle is left free
    read_log(entries);
    foreach (entries[i])
      seen.push_back(entries[i]);
    bench::compare_log_tail(label, expected, seen, others_first ? expected.size() : cut_events + 2);
  endtask

  // link 3 cut off from 204 stays silent through a jump of the tags, then every link sends 205 to 210,
  // link 3 40 cycles ahead of the others or 40 cycles after them. the tags between 204 and the jump are
  // not owed, so nothing of link 3 is late.
  task automatic jump_restart(int jump, bit others_first, string label);
    int_queue_t entries;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;

    fresh_core();
    bench::clear_expected_counters();
    first_seen = seen_count();
    silent_event(204, 0, 4'b1000, serial, label);
    silent_event((204 + jump) % 256, 0, 4'b1000, serial, label);

    if (others_first) begin
      queue_pause(3);
    end else begin
      for (int link = 0; link < 3; link++)
        queue_pause(link);
    end
    next_tag = 205;
    lockstep_events(6, 1, 1, first_serial, last_serial);
    if (others_first) begin
      wait_left(4'b0111, 10, 40);
      resume_link(3);
    end else begin
      wait_left(4'b1000, 10, 40);
      for (int link = 0; link < 3; link++)
        resume_link(link);
    end
    check_restart(first_seen, first_serial, last_serial, label, 2);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 204, 0, 4'b1000, 0),
                                log_entry(LOG_TIMEOUT, (204 + jump) % 256, 0, 4'b1000, 0)}, entries);
  endtask

  // link 1 cut off from 100, then from 150 and 200 after two jumps of the tags, owes all three. its late
  // words come newest first, and each is dropped, so none of the three events leaves again.
  task automatic three_runs(string label);
    link_entry_t late [3][$];
    int_queue_t entries;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;

    fresh_core();
    bench::clear_expected_counters();
    first_seen = seen_count();
    for (int e = 0; e < 3; e++) begin
      cut_off_event(100 + 50 * e, 1, 0, serial, label);
      void'(link_queue[1].pop_front());
      late[e] = link_queue[1];
      link_queue[1].delete();
    end

    for (int e = 2; e >= 0; e--)
      foreach (late[e][i])
        link_queue[1].push_back(late[e][i]);

    // quiet for longer than the timeout, so an event opened again would have left
    wait_sent(4'b0010, 40);
    wait_quiet(400, 3000, label);
    bench::expect_equal({label, ": events before 201"}, 3, seen_count() - first_seen);
    expected_counters[TAG_BEHIND] += 6;
    next_tag = 201;
    lockstep_events(1, 1, 1, first_serial, last_serial);
    check_restart(first_seen, first_serial, last_serial, label, 3);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 100, 0, 4'b0010, 0),
                                log_entry(LOG_TIMEOUT, 150, 0, 4'b0010, 0),
                                log_entry(LOG_TIMEOUT, 200, 0, 4'b0010, 0),
                                log_entry(LOG_BEHIND, 200, 0, 1, 200),
                                log_entry(LOG_BEHIND, 200, 0, 1, 200),
                                log_entry(LOG_BEHIND, 150, 0, 1, 200),
                                log_entry(LOG_BEHIND, 150, 0, 1, 200),
                                log_entry(LOG_BEHIND, 100, 0, 1, 200),
                                log_entry(LOG_BEHIND, 100, 0, 1, 200)}, entries);
  endtask

  // the cut link, cut off from three events with two jumps ahead or two restarts behind between them,
  // sends its late roi and end-of-event word of each and then its parts of the six events after the
  // last, 40 cycles ahead of the other links or 40 cycles after them. it owes all three, so its six late
  // words are dropped, none of the three leaves again and the six events leave whole.
  task automatic owed_three(int cut_link, int first_tag, int step, int second_step, bit others_first,
                            string label);
    int_queue_t tags;
    int_queue_t entries;
    int_queue_t expected;
    bit [LINKS-1:0] cut_mask;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;

    fresh_core();
    bench::clear_expected_counters();
    first_seen = seen_count();
    cut_mask = LINKS'(1 << cut_link);
    tags.push_back(first_tag % 256);
    tags.push_back((first_tag + step + 256) % 256);
    tags.push_back((first_tag + step + second_step + 512) % 256);
    owe_tags(tags, cut_link, serial, label);

    if (!others_first)
      for (int link = 0; link < LINKS; link++)
        if (link != cut_link)
          queue_pause(link);
    next_tag = (tags[2] + 1) % 256;
    lockstep_events(6, 1, 1, first_serial, last_serial);
    if (others_first) begin
      wait_left(~cut_mask, 10, 40);
      resume_link(cut_link);
    end else begin
      resume_link(cut_link);
      wait_left(cut_mask, 10, 40);
      for (int link = 0; link < LINKS; link++)
        if (link != cut_link)
          resume_link(link);
    end
    expected_counters[TAG_BEHIND] += 6;
    check_restart(first_seen, first_serial, last_serial, label, 3);

    foreach (tags[e])
      expected.push_back(log_entry(LOG_TIMEOUT, tags[e], 0, cut_mask, 0));
    foreach (tags[e])
      repeat (2)
        expected.push_back(log_entry(LOG_BEHIND, tags[e], 0, cut_link, others_first ? (tags[2] + 1) % 256 : tags[2]));
    read_log(entries);
    bench::compare_log(label, expected, entries);
  endtask

  // link 3 cut off from 40 to 42 stays silent while the tags restart at 41. the cut-off from the owed 41
  // changes nothing, so its late words of 40 to 42 are all dropped, and its part of a new 42 is taken.
  task automatic restart_into_run(string label);
    int_queue_t entries;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;

    fresh_core();
    bench::clear_expected_counters();
    first_seen = seen_count();
    owe_events(40, 3, 3, serial, label);
    forget_tag(41);
    silent_event(41, 0, 4'b1000, serial, label);

    forget_tag(42);
    for (int link = 0; link < 3; link++)
      queue_pause(link);
    next_tag = 42;
    lockstep_events(1, 1, 1, first_serial, last_serial);
    resume_link(3);
    wait_sent(4'b1000, 40);
    for (int link = 0; link < 3; link++)
      resume_link(link);
    expected_counters[TAG_BEHIND] += 6;
    check_restart(first_seen, first_serial, last_serial, label, 4);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 40, 0, 4'b1000, 0),
                                log_entry(LOG_TIMEOUT, 41, 0, 4'b1000, 0),
                                log_entry(LOG_TIMEOUT, 42, 0, 4'b1000, 0),
                                log_entry(LOG_TIMEOUT, 41, 0, 4'b1000, 0),
                                log_entry(LOG_BEHIND, 40, 0, 3, 41),
                                log_entry(LOG_BEHIND, 40, 0, 3, 41),
                                log_entry(LOG_BEHIND, 41, 0, 3, 41),
                                log_entry(LOG_BEHIND, 41, 0, 3, 41),
                                log_entry(LOG_BEHIND, 42, 0, 3, 41),
                                log_entry(LOG_BEHIND, 42, 0, 3, 41)}, entries);
  endtask

  // the cut link, cut off from 100 and 101 and from 150 after a jump, stays silent while the tags restart
  // at an owed tag. the cut-off from it changes nothing, so the link still owes all three. its late words
  // of 100 and 101 are dropped, and its part of the event after the restart is taken.
  task automatic restart_into_two_runs(int cut_link, int restart, string label);
    int_queue_t entries;
    bit [LINKS-1:0] cut_mask;
    int opener;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;

    fresh_core();
    bench::clear_expected_counters();
    first_seen = seen_count();
    cut_mask = LINKS'(1 << cut_link);
    opener = cut_link == 0 ? 1 : 0;
    owe_events(100, 2, cut_link, serial, label);
    silent_event(150, opener, cut_mask, serial, label);
    forget_tag(restart);
    silent_event(restart, opener, cut_mask, serial, label);

    for (int link = 0; link < LINKS; link++)
      if (link != cut_link)
        queue_pause(link);
    next_tag = (restart + 1) % 256;
    lockstep_events(1, 1, 1, first_serial, last_serial);
    resume_link(cut_link);
    wait_sent(cut_mask, 40);
    for (int link = 0; link < LINKS; link++)
      if (link != cut_link)
        resume_link(link);
    expected_counters[TAG_BEHIND] += 4;
    check_restart(first_seen, first_serial, last_serial, label, 4);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 100, 0, cut_mask, 0),
                                log_entry(LOG_TIMEOUT, 101, 0, cut_mask, 0),
                                log_entry(LOG_TIMEOUT, 150, 0, cut_mask, 0),
                                log_entry(LOG_TIMEOUT, restart, 0, cut_mask, 0),
                                log_entry(LOG_BEHIND, 100, 0, cut_link, restart),
                                log_entry(LOG_BEHIND, 100, 0, cut_link, restart),
                                log_entry(LOG_BEHIND, 101, 0, cut_link, restart),
                                log_entry(LOG_BEHIND, 101, 0, cut_link, restart)}, entries);
  endtask

  // link 2 stops inside an event without its end-of-event word, and its first word of the next event
  // leaves the port delay clk cycles after the edge that sees the opener's roi moved. the word is ahead and
  // ends the part in time, or it follows the timeout close and is taken in the next event, which the other
  // links wait to join or join later. either way the link owes nothing after it, so an event with the
  // same tag from every link is then taken whole.
  task automatic word_at_close(int tag, int delay, bit others_waiting, string label, output bit cut);
    int_queue_t entries;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;
    int following;
    int moved;

    fresh_core();
    bench::clear_expected_counters();
    first_seen = seen_count();
    next_tag = tag;
    for (int link = 0; link < LINKS; link++) begin
      if (link != 0)
        stage[link].push_back('{64'd0, -1, 1'b1});
      bench::stage_sparse(link, 1);
    end
    serial = bench::commit_event();
    void'(link_queue[2].pop_back());
    for (int link = 0; link < LINKS; link++) begin
      if (link == 2 || !others_waiting)
        stage[link].push_back('{64'd0, -1, 1'b1});
      bench::stage_sparse(link, 1);
    end
    following = bench::commit_event();

    // counted at rising edges, where the drivers change nothing
    moved = link_moved[0];
    while (link_moved[0] == moved)
      @(posedge clk);
    for (int link = 1; link < LINKS; link++)
      resume_link(link);
    repeat (delay)
      @(posedge clk);
    resume_link(2);
    if (!others_waiting) begin
      wait_sent(4'b0100, 20);
      for (int link = 0; link < LINKS; link++)
        if (link != 2)
          resume_link(link);
    end

    wait_events(first_seen + 1, 3000, label);
    forget_tag(tag);
    wait_events(first_seen + 2, 3000, label);
    wait_quiet(50, 3000, label);
    bench::expect_equal({label, ": events"}, 2, seen_count() - first_seen);
    if (seen_count() > first_seen + 1) begin
      bench::check_event({label, ": its event"}, first_seen, serial);
      bench::check_event({label, ": the next event"}, first_seen + 1, following);
    end
    bench::account_event(serial);
    bench::account_event(following);

    read_log(entries);
    cut = entries.size() > 0 && entries[0] == log_entry(LOG_TIMEOUT, tag, 0, 4'b0100, 0);
    if (cut) begin
      expected_counters[TIMEOUTS]++;
      bench::compare_log(label, '{log_entry(LOG_TIMEOUT, tag, 0, 4'b0100, 0)}, entries);
    end else begin
      expected_counters[TAG_AHEAD]++;
      bench::compare_log(label, '{log_entry(LOG_AHEAD, tag + 1, 0, 2, tag)}, entries);
    end

    next_tag = tag;
    lockstep_events(1, 1, 1, first_serial, last_serial);
    check_restart(first_seen, first_serial, last_serial, label, 2);
    read_log(entries);
    bench::compare_log({label, ", then the same tag"}, '{}, entries);
  endtask

  // test: restart
  task automatic run_restart();
    longint counts_before [COUNTER_COUNT];
    int jumps [6] = '{20, 37, 52, 64, 83, 100};
    int_queue_t entries;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;
    string label;

    startup();
    output_ready_percent = 100;
    set_gaps(0);
    ahb_write(ADDR_TIMEOUT, 32'd300);

    // link 0 cut off from event 42 sends its late words after the tags restart at 199
    fresh_core();
    bench::clear_expected_counters();
    label = "late words of 42 after a restart at 199";
    first_seen = seen_count();
    cut_off_event(42, 0, 0, serial, label);
    next_tag = 199;
    lockstep_events(6, 1, 1, first_serial, last_serial);
    wait_sent(4'b1110, 40);
    resume_link(0);
    expected_counters[TAG_BEHIND] += 2;
    check_restart(first_seen, first_serial, last_serial, label);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 42, 0, 4'b0001, 0),
                                log_entry(LOG_BEHIND, 42, 0, 0, 199),
                                log_entry(LOG_BEHIND, 42, 0, 0, 199)}, entries);

    // link 3 cut off from event 207 never sends its late words and opens 82 after the restart
    fresh_core();
    bench::clear_expected_counters();
    label = "restart at 82 without the late words of 207";
    first_seen = seen_count();
    cut_off_event(207, 3, 1, serial, label);
    link_queue[3].delete();
    for (int link = 0; link < 3; link++)
      queue_pause(link);
    next_tag = 82;
    lockstep_events(6, 1, 1, first_serial, last_serial);
    wait_sent(4'b1000, 40);
    for (int link = 0; link < 3; link++)
      resume_link(link);
    check_restart(first_seen, first_serial, last_serial, label);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 207, 0, 4'b1000, 0)}, entries);

    // link 3 cut off from event 164 sends its late words of it while the restarted 164 is open
    fresh_core();
    bench::clear_expected_counters();
    label = "late words of 164 after a restart at 164";
    first_seen = seen_count();
    cut_off_event(164, 3, 1, serial, label);
    forget_tag(164);
    next_tag = 164;
    lockstep_events(6, 1, 1, first_serial, last_serial);
    wait_sent(4'b0111, 40);
    resume_link(3);
    expected_counters[TAG_BEHIND] += 2;
    check_restart(first_seen, first_serial, last_serial, label);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 164, 0, 4'b1000, 0),
                                log_entry(LOG_BEHIND, 164, 0, 3, 164),
                                log_entry(LOG_BEHIND, 164, 0, 3, 164)}, entries);

    // link 2 owes events 10 and 11 and sends the late words of both before 12 opens. the other links wait
    // until link 2 is done, because an open 12 would drop words behind it whether they are owed or not.
    fresh_core();
    bench::clear_expected_counters();
    label = "late words of 10 and 11 from link 2";
    first_seen = seen_count();
    owe_events(10, 2, 2, serial, label);
    for (int link = 0; link < LINKS; link++)
      if (link != 2)
        queue_pause(link);
    next_tag = 12;
    lockstep_events(2, 1, 1, first_serial, last_serial);
    resume_link(2);
    wait_sent(4'b0100, 40);
    for (int link = 0; link < LINKS; link++)
      if (link != 2)
        resume_link(link);
    expected_counters[TAG_BEHIND] += 4;
    check_restart(first_seen, first_serial, last_serial, label, 2);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 10, 0, 4'b0100, 0),
                                log_entry(LOG_TIMEOUT, 11, 0, 4'b0100, 0),
                                log_entry(LOG_BEHIND, 10, 0, 2, 11),
                                log_entry(LOG_BEHIND, 10, 0, 2, 11),
                                log_entry(LOG_BEHIND, 11, 0, 2, 11),
                                log_entry(LOG_BEHIND, 11, 0, 2, 11)}, entries);

    // link 2 owes events 20 and 21 and sends only the late words of 21, then its part of 22, which ends its
    // state for 20
    fresh_core();
    bench::clear_expected_counters();
    label = "late words of 21 without those of 20";
    first_seen = seen_count();
    cut_off_event(20, 2, 0, serial, label);
    link_queue[2].delete();
    cut_off_event(21, 2, 0, serial, label);
    for (int link = 0; link < LINKS; link++)
      if (link != 2)
        queue_pause(link);
    next_tag = 22;
    lockstep_events(1, 1, 1, first_serial, last_serial);
    resume_link(2);
    wait_sent(4'b0100, 40);
    for (int link = 0; link < LINKS; link++)
      if (link != 2)
        resume_link(link);
    expected_counters[TAG_BEHIND] += 2;
    check_restart(first_seen, first_serial, last_serial, label, 2);
    forget_tag(20);
    settle_snapshot();
    read_counters(counts_before);
    whole_event(20, 1, "event 20 after the late words of 21");
    expect_increases(counts_before, '{EVENTS, TIMEOUTS, TAG_BEHIND, TAG_AHEAD}, '{1, 0, 0, 0},
                     "event 20 after the late words of 21");
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 20, 0, 4'b0100, 0),
                                log_entry(LOG_TIMEOUT, 21, 0, 4'b0100, 0),
                                log_entry(LOG_BEHIND, 21, 0, 2, 21),
                                log_entry(LOG_BEHIND, 21, 0, 2, 21)}, entries);

    // link 1 cut off from events 30 to 32 owes all three, so its late words of 32 never open 32 again
    fresh_core();
    bench::clear_expected_counters();
    label = "late words of 30 to 32 from link 1";
    first_seen = seen_count();
    owe_events(30, 3, 1, serial, label);

    // only the end-of-event words of 30 and 31 stay ahead of the late words of 32
    for (int i = link_queue[1].size() - 3; i > 0; i--)
      if (!link_queue[1][i].word[51])
        link_queue[1].delete(i);
    resume_link(1);

    // quiet for longer than the timeout, so an event 32 opened again would have left
    wait_quiet(400, 3000, label);
    bench::expect_equal({label, ": events before 33"}, 3, seen_count() - first_seen);
    expected_counters[TAG_BEHIND] += 4;
    next_tag = 33;
    lockstep_events(1, 1, 1, first_serial, last_serial);
    check_restart(first_seen, first_serial, last_serial, label, 3);
    read_log(entries);
    bench::compare_log(label, '{log_entry(LOG_TIMEOUT, 30, 0, 4'b0010, 0),
                                log_entry(LOG_TIMEOUT, 31, 0, 4'b0010, 0),
                                log_entry(LOG_TIMEOUT, 32, 0, 4'b0010, 0),
                                log_entry(LOG_BEHIND, 30, 0, 1, 32),
                                log_entry(LOG_BEHIND, 31, 0, 1, 32),
                                log_entry(LOG_BEHIND, 32, 0, 1, 32),
                                log_entry(LOG_BEHIND, 32, 0, 1, 32)}, entries);

    // link 0 cut off from three and from four events in a row, then its new run ahead of the others
    owed_run(13, 3, "late words of 13 to 15 from link 0");
    owed_run(24, 4, "late words of 24 to 27 from link 0");

    // link 1 stops inside 61 and starts again at 220, 97 behind it, ahead of the others and after them
    stopped_run(0, "link 1 stopped inside 61, new run at 220 first");
    stopped_run(1, "link 1 stopped inside 61, new run at 220 last");

    // link 2 cut off from 189 while the tags restart 1 to 20 behind it
    for (int behind = 1; behind <= 20; behind++) begin
      restart_behind(behind, 0, $sformatf("restart %0d behind 189, link 2 first", behind));
      restart_behind(behind, 1, $sformatf("restart %0d behind 189, link 2 last", behind));
    end

    // link 3 cut off from 204 and from the event after a jump of 20 to 100, then back at 205
    foreach (jumps[i]) begin
      jump_restart(jumps[i], 0, $sformatf("jump of %0d after 204, link 3 first", jumps[i]));
      jump_restart(jumps[i], 1, $sformatf("jump of %0d after 204, link 3 last", jumps[i]));
    end

    three_runs("link 1 cut off from 100, 150 and 200");
    restart_into_run("link 3 cut off from 40 to 42, then from 41 again");

    restart_into_two_runs(0, 150, "link 0 owing 100 to 101 and 150, restart at 150");
    restart_into_two_runs(0, 101, "link 0 owing 100 to 101 and 150, restart at 101");
    restart_into_two_runs(2, 150, "link 2 owing 100 to 101 and 150, restart at 150");
    restart_into_two_runs(2, 101, "link 2 owing 100 to 101 and 150, restart at 101");

    // link 2's first word of the next event swept over the cycles around the timeout close
    for (int variant = 0; variant < 2; variant++) begin
      bit [1:0] outcomes;
      outcomes = '0;
      for (int step = 0; step < 12; step++) begin
        bit cut;
        word_at_close(70 + step, 295 + step, variant, $sformatf("link 2's word of %0d after %0d cycles%s", 71 + step,
                      295 + step, variant ? ", others waiting" : ""), cut);
        outcomes[cut] = 1'b1;
      end
      if (outcomes != 2'b11)
        bench::fail($sformatf("link 2's word around the timeout close%s: %s at every step",
                              variant ? ", others waiting" : "", outcomes[1] ? "cut off" : "ahead"));
    end
  endtask

  // one link opens every tag in turn while the other three stay silent, so they owe all 256 tags. their
  // late end-of-event words are all dropped, and the 256 events with every link after them leave whole.
  task automatic owed_every_tag(int opener, string label);
    int_queue_t entries;
    bit [LINKS-1:0] silent;
    int first_seen;
    int first_serial;
    int last_serial;
    int serial;

    fresh_core();
    bench::clear_expected_counters();
    first_seen = seen_count();
    silent = ~LINKS'(1 << opener);

    // a short timeout for the silent events, and the usual one for the events with every link
    ahb_write(ADDR_TIMEOUT, 32'd24);
    for (int tag = 0; tag < 256; tag++) begin
      silent_event(tag, opener, silent, serial, label);
      read_log(entries);
      bench::compare_log($sformatf("%s, event %0d", label, tag), '{log_entry(LOG_TIMEOUT, tag, 0, silent, 0)},
                         entries);
    end

    // the link buffers take the late words faster than the core drops them, one a cycle. the log keeps
    // the first 16 entries.
    for (int link = 0; link < LINKS; link++)
      if (silent[link])
        for (int tag = 0; tag < 256; tag++)
          link_queue[link].push_back('{end_word(tag), -1, 1'b0});
    wait_sent(silent, 3 * 256 + 40);
    wait_quiet(100, 6000, label);
    bench::expect_equal({label, ": events after the late words"}, 256, seen_count() - first_seen);
    expected_counters[TAG_BEHIND] += 3 * 256;
    expected_counters[LOG_LOST] += 3 * 256 - 16;
    read_log(entries);
    bench::expect_equal({label, ": log entries of the late words"}, 16, entries.size());

    ahb_write(ADDR_TIMEOUT, 32'd300);
    for (int tag = 0; tag < 256; tag++)
      forget_tag(tag);
    next_tag = 0;
    lockstep_events(256, 0, 1, first_serial, last_serial);
    check_restart(first_seen, first_serial, last_serial, label, 256);
  endtask

  // test: owed
  task automatic run_owed();
    int jumps [LINKS][2] = '{'{20, 60}, '{33, 47}, '{46, 34}, '{59, 21}};
    int restarts [LINKS][2] = '{'{8, 40}, '{18, 30}, '{28, 20}, '{38, 10}};

    startup();
    output_ready_percent = 100;
    set_gaps(0);
    ahb_write(ADDR_TIMEOUT, 32'd300);

    owed_three(1, 39, 34, 47, 0, "link 1 cut off from 39, 73 and 120, its words first");
    owed_three(2, 203, -35, -14, 0, "link 2 cut off from 203, 168 and 154, its words first");
    owed_three(3, 163, -20, -30, 1, "link 3 cut off from 163, 143 and 113, its words last");

    // each link, with two jumps ahead or two restarts behind, its words first and last
    for (int link = 0; link < LINKS; link++) begin
      int ahead;
      int back;
      ahead = 17 + 61 * link;
      back = 250 - 37 * link;
      owed_three(link, ahead, jumps[link][0], jumps[link][1], 0,
                 $sformatf("link %0d, jumps of %0d and %0d, its words first", link, jumps[link][0], jumps[link][1]));
      owed_three(link, ahead, jumps[link][1], jumps[link][0], 1,
                 $sformatf("link %0d, jumps of %0d and %0d, its words last", link, jumps[link][1], jumps[link][0]));
      owed_three(link, back, -restarts[link][0], -restarts[link][1], 0,
                 $sformatf("link %0d, restarts of %0d and %0d, its words first", link, restarts[link][0],
                           restarts[link][1]));
      owed_three(link, back, -restarts[link][1], -restarts[link][0], 1,
                 $sformatf("link %0d, restarts of %0d and %0d, its words last", link, restarts[link][1],
                           restarts[link][0]));
    end

    owed_every_tag(0, "links 1 to 3 owing every tag");
    owed_every_tag(1, "links 0, 2 and 3 owing every tag");
  endtask

  // run selection
  initial begin
    $timeformat(-9, 0, " ns", 0);
    errors = 0;
    clk_period = 8.51;
    void'($value$plusargs("period_ns=%f", clk_period));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    clk_start = 1.0 + $urandom_range(900) / 100.0;

    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    merged_ready = 1'b0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    data_phase_ours = 1'b0;
    other_ready = 1'b1;
    clk_cycle = 0;
    posedge_time = 0.0;
    reset_at_posedge = 1'b0;
    reset_pending = 1'b0;
    reset_first_serial = 0;
    seen_at_reset = 0;
    clean_at_reset = 0;
    posedges_since_release = 1000;
    first_move_time = -1.0;
    first_move_cycle = 0;
    output_ready_percent = 100;
    merged_valid_seen = 0;
    merged_data_seen = 64'd0;
    epoch = 0;
    next_serial = 0;
    next_tag = 1;
    link_ready_seen = '0;
    for (int link = 0; link < LINKS; link++) begin
      link_valid[link] = 1'b0;
      link_data[link] = 64'd0;
      link_resume[link] = 1'b0;
      link_gap_percent[link] = 0;
      link_moved[link] = 0;
      link_last_serial[link] = -1;
      link_state[link] = LINK_ACTIVE;
    end
    bench::clear_expected_counters();

    case (test_name)
      "directed": run_directed();
      "random": run_random();
      "workload": run_workload();
      "resets": run_resets();
      "ahb": run_ahb();
      "review": run_review();
      "engines": run_engines();
      "revision2": run_revision2();
      "resume": run_resume();
      "restart": run_restart();
      "owed": run_owed();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    final_module_cycles();
    finish_run();
  end

  // watchdog
  initial begin
    #4ms;
    bench::fail($sformatf("watchdog: test %s still running at 4 ms", test_name));
    finish_run();
  end

endmodule
