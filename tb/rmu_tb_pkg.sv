package rmu_tb_pkg;

  // register map
  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_LINK_ENABLE       = 12'h004;
  localparam logic [11:0] ADDR_ENGINE_ENABLE     = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT           = 12'h00C;
  localparam logic [11:0] ADDR_STATUS            = 12'h010;
  localparam logic [11:0] ADDR_CONFIG            = 12'h014;
  localparam logic [11:0] ADDR_EVENTS            = 12'h020;
  localparam logic [11:0] ADDR_ROIS              = 12'h024;
  localparam logic [11:0] ADDR_CLIP_DROPS        = 12'h028;
  localparam logic [11:0] ADDR_OVERFLOW_DROPS    = 12'h02C;
  localparam logic [11:0] ADDR_TAG_AHEAD         = 12'h030;
  localparam logic [11:0] ADDR_TAG_BEHIND        = 12'h034;
  localparam logic [11:0] ADDR_DISABLED_DISCARDS = 12'h038;
  localparam logic [11:0] ADDR_TIMEOUTS          = 12'h03C;
  localparam logic [11:0] ADDR_RECTANGLES        = 12'h040;
  localparam logic [11:0] ADDR_LOG_LOST          = 12'h044;
  localparam logic [11:0] ADDR_MODULE_CYCLES_MAX = 12'h048;
  localparam logic [11:0] ADDR_LOG_DATA          = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h524D5502;
  localparam int TIMEOUT_RESET = 8192;

  // counter indices, in register order from EVENTS
  localparam int EVENTS = 0;
  localparam int ROIS = 1;
  localparam int CLIP_DROPS = 2;
  localparam int OVERFLOW_DROPS = 3;
  localparam int TAG_AHEAD = 4;
  localparam int TAG_BEHIND = 5;
  localparam int DISABLED_DISCARDS = 6;
  localparam int TIMEOUTS = 7;
  localparam int RECTANGLES = 8;
  localparam int LOG_LOST = 9;
  localparam int MODULE_CYCLES_MAX = 10;
  localparam int COUNTER_COUNT = 11;

  localparam int ROWS = 768;
  localparam int COLUMNS = 256;
  localparam int MODULE_ROIS = 16;

  // engine cycles: the limit for a module of 16 rois, and the count derived for the bound case
  localparam int MODULE_CYCLES_LIMIT = 640;
  localparam int BOUND_CASE_CYCLES = 519;

  // output word kinds
  localparam int KIND_RECTANGLE = 0;
  localparam int KIND_FULL = 1;
  localparam int KIND_END = 2;

  // log entry kinds
  localparam int LOG_FULL = 1;
  localparam int LOG_AHEAD = 2;
  localparam int LOG_BEHIND = 3;
  localparam int LOG_TIMEOUT = 4;

  // the only addresses that take a word write
  function automatic bit writable(logic [11:0] address);
    return address == ADDR_LINK_ENABLE || address == ADDR_ENGINE_ENABLE || address == ADDR_TIMEOUT;
  endfunction

  typedef struct {
    int row_start;
    int row_end;
    int column_start;
    int column_end;
  } box_t;

  typedef box_t box_queue_t[$];
  typedef logic [63:0] word_queue_t[$];
  typedef int int_queue_t[$];

  function automatic string counter_name(int index);
    case (index)
      EVENTS: return "EVENTS";
      ROIS: return "ROIS";
      CLIP_DROPS: return "CLIP_DROPS";
      OVERFLOW_DROPS: return "OVERFLOW_DROPS";
      TAG_AHEAD: return "TAG_AHEAD";
      TAG_BEHIND: return "TAG_BEHIND";
      DISABLED_DISCARDS: return "DISABLED_DISCARDS";
      TIMEOUTS: return "TIMEOUTS";
      RECTANGLES: return "RECTANGLES";
      LOG_LOST: return "LOG_LOST";
      default: return "MODULE_CYCLES_MAX";
    endcase
  endfunction

  // input words
  function automatic logic [63:0] roi_word(int tag, int module_number, int row_start, int row_end,
                                           int column_start, int column_end);
    return {8'(tag), 4'(module_number), 1'b0, 3'b000, 12'(row_start), 12'(row_end),
            12'(column_start), 12'(column_end)};
  endfunction

  function automatic logic [63:0] end_word(int tag);
    return {8'(tag), 4'd0, 1'b1, 51'd0};
  endfunction

  function automatic int word_tag(logic [63:0] word);
    return int'(word[63:56]);
  endfunction

  function automatic int word_module(logic [63:0] word);
    return int'(word[55:52]);
  endfunction

  // the heavier functions stay out of line, since Verilator would otherwise copy them into every caller

  // clipper: returns 0 when the roi is dropped
  function automatic bit clip_roi(logic [63:0] word, output box_t box);
    /* verilator no_inline_task */
    int row_start;
    int row_end;
    int column_start;
    int column_end;

    row_start = int'($signed(word[47:36]));
    row_end = int'($signed(word[35:24]));
    column_start = int'($signed(word[23:12]));
    column_end = int'($signed(word[11:0]));
    box = '{0, 0, 0, 0};
    if (row_start > ROWS - 1 || row_end < 0 || column_start > COLUMNS - 1 || column_end < 0)
      return 0;
    if (row_start > row_end || column_start > column_end)
      return 0;

    box.row_start = row_start < 0 ? 0 : row_start;
    box.row_end = row_end > ROWS - 1 ? ROWS - 1 : row_end;
    box.column_start = column_start < 0 ? 0 : column_start;
    box.column_end = column_end > COLUMNS - 1 ? COLUMNS - 1 : column_end;
    return 1;
  endfunction

  // output words
  function automatic logic [63:0] rectangle_word(int tag, int module_number, int kind, box_t box);
    return {8'(tag), 4'(module_number), 2'(kind), 10'(box.row_start), 10'(box.row_end),
            8'(box.column_start), 8'(box.column_end), 14'd0};
  endfunction

  function automatic logic [63:0] output_end_word(int tag, int count);
    return {8'(tag), 4'd0, 2'd2, 36'(count), 14'd0};
  endfunction

  function automatic int output_kind(logic [63:0] word);
    return int'(word[51:50]);
  endfunction

  function automatic int output_count(logic [63:0] word);
    return int'(word[49:14]);
  endfunction

  function automatic box_t output_box(logic [63:0] word);
    box_t box;
    box.row_start = int'(word[49:40]);
    box.row_end = int'(word[39:30]);
    box.column_start = int'(word[29:22]);
    box.column_end = int'(word[21:14]);
    return box;
  endfunction

  function automatic string box_text(box_t box);
    return $sformatf("rows %0d..%0d columns %0d..%0d", box.row_start, box.row_end,
                     box.column_start, box.column_end);
  endfunction

  // canonical order: module, row end, row start, column start; end of event last
  function automatic logic [32:0] order_key(logic [63:0] word);
    if (word[51:50] == 2'd2)
      return {1'b1, 32'd0};
    return {1'b0, word[55:52], word[39:30], word[49:40], word[29:22]};
  endfunction

  function automatic word_queue_t sort_words(word_queue_t words);
    /* verilator no_inline_task */
    word_queue_t sorted;
    sorted = words;
    for (int i = 1; i < sorted.size(); i++) begin
      logic [63:0] item;
      int j;
      item = sorted[i];
      j = i - 1;
      while (j >= 0 && order_key(sorted[j]) > order_key(item)) begin
        sorted[j + 1] = sorted[j];
        j--;
      end
      sorted[j + 1] = item;
    end
    return sorted;
  endfunction

  // row coverage
  function automatic logic [COLUMNS-1:0] column_mask(int column_start, int column_end);
    logic [COLUMNS-1:0] upper;
    logic [COLUMNS-1:0] lower;
    upper = (COLUMNS'(1) << (column_end + 1)) - COLUMNS'(1);
    lower = (COLUMNS'(1) << column_start) - COLUMNS'(1);
    return upper ^ lower;
  endfunction

  function automatic logic [COLUMNS-1:0] row_cover(box_queue_t boxes, int row);
    /* verilator no_inline_task */
    logic [COLUMNS-1:0] covered;
    covered = '0;
    foreach (boxes[i])
      if (boxes[i].row_start <= row && row <= boxes[i].row_end)
        covered |= column_mask(boxes[i].column_start, boxes[i].column_end);
    return covered;
  endfunction

  function automatic int_queue_t row_bounds(box_queue_t boxes);
    /* verilator no_inline_task */
    int_queue_t bounds;
    int_queue_t unique_bounds;
    foreach (boxes[i]) begin
      bounds.push_back(boxes[i].row_start);
      bounds.push_back(boxes[i].row_end + 1);
    end
    bounds.sort();
    foreach (bounds[i])
      if (unique_bounds.size() == 0 || unique_bounds[unique_bounds.size() - 1] != bounds[i])
        unique_bounds.push_back(bounds[i]);
    return unique_bounds;
  endfunction

  // maximal runs of one row, as column start and end pairs
  function automatic int_queue_t row_runs(logic [COLUMNS-1:0] columns);
    /* verilator no_inline_task */
    int_queue_t runs;
    int start;
    start = -1;
    for (int column = 0; column <= COLUMNS; column++) begin
      bit covered;
      covered = column < COLUMNS ? columns[column] : 1'b0;
      if (covered && start < 0)
        start = column;
      if (!covered && start >= 0) begin
        runs.push_back(start);
        runs.push_back(column - 1);
        start = -1;
      end
    end
    return runs;
  endfunction

  // canonical rectangle set of the union of the boxes
  function automatic box_queue_t canonical_boxes(box_queue_t boxes);
    /* verilator no_inline_task */
    box_queue_t result;
    box_queue_t open_runs;
    int_queue_t bounds;

    bounds = row_bounds(boxes);
    foreach (bounds[k]) begin
      int row;
      int_queue_t runs;
      box_queue_t still_open;
      bit [COLUMNS-1:0] kept;

      row = bounds[k];
      runs = row < ROWS ? row_runs(row_cover(boxes, row)) : '{};
      kept = '0;

      // close runs that are no longer maximal
      foreach (open_runs[i]) begin
        bit found;
        found = 0;
        for (int r = 0; r < runs.size(); r += 2)
          if (runs[r] == open_runs[i].column_start && runs[r + 1] == open_runs[i].column_end) begin
            found = 1;
            kept[runs[r]] = 1'b1;
          end
        if (found)
          still_open.push_back(open_runs[i]);
        else
          result.push_back('{open_runs[i].row_start, row - 1, open_runs[i].column_start,
                             open_runs[i].column_end});
      end

      // open the new runs
      for (int r = 0; r < runs.size(); r += 2)
        if (!kept[runs[r]])
          still_open.push_back('{row, 0, runs[r], runs[r + 1]});
      open_runs = still_open;
    end
    return result;
  endfunction

  function automatic bit same_union(box_queue_t first, box_queue_t second);
    /* verilator no_inline_task */
    box_queue_t both;
    int_queue_t bounds;
    both = first;
    foreach (second[i])
      both.push_back(second[i]);
    bounds = row_bounds(both);
    foreach (bounds[k])
      if (bounds[k] < ROWS && row_cover(first, bounds[k]) != row_cover(second, bounds[k]))
        return 0;
    return 1;
  endfunction

  function automatic bit box_inside(box_t box, box_queue_t boxes);
    /* verilator no_inline_task */
    box_queue_t both;
    int_queue_t bounds;
    logic [COLUMNS-1:0] mask;
    both = boxes;
    both.push_back(box);
    bounds = row_bounds(both);
    mask = column_mask(box.column_start, box.column_end);
    foreach (bounds[k])
      if (bounds[k] >= box.row_start && bounds[k] <= box.row_end)
        if ((row_cover(boxes, bounds[k]) & mask) != mask)
          return 0;
    return 1;
  endfunction

  function automatic bit same_box(box_t first, box_t second);
    return first.row_start == second.row_start && first.row_end == second.row_end &&
           first.column_start == second.column_start && first.column_end == second.column_end;
  endfunction

  function automatic bit same_box_set(box_queue_t first, box_queue_t second);
    /* verilator no_inline_task */
    if (first.size() != second.size())
      return 0;
    foreach (first[i]) begin
      bit found;
      found = 0;
      foreach (second[j])
        if (same_box(first[i], second[j]))
          found = 1;
      if (!found)
        return 0;
    end
    return 1;
  endfunction

  // expected words of one event from its rois in link order
  function automatic word_queue_t expected_event(int tag, word_queue_t rois);
    /* verilator no_inline_task */
    word_queue_t words;
    box_queue_t module_boxes[16];
    int module_count[16];

    foreach (module_count[m])
      module_count[m] = 0;
    foreach (rois[i]) begin
      box_t box;
      if (clip_roi(rois[i], box)) begin
        module_count[word_module(rois[i])]++;
        if (module_count[word_module(rois[i])] <= MODULE_ROIS)
          module_boxes[word_module(rois[i])].push_back(box);
      end
    end

    for (int m = 0; m < 16; m++) begin
      if (module_count[m] > MODULE_ROIS) begin
        words.push_back(rectangle_word(tag, m, KIND_FULL, '{0, ROWS - 1, 0, COLUMNS - 1}));
      end else if (module_count[m] > 0) begin
        box_queue_t rectangles;
        rectangles = canonical_boxes(module_boxes[m]);
        foreach (rectangles[i])
          words.push_back(rectangle_word(tag, m, KIND_RECTANGLE, rectangles[i]));
      end
    end
    words = sort_words(words);
    words.push_back(output_end_word(tag, words.size()));
    return words;
  endfunction

  // comparison of one event with its expected words; returns an empty string when they agree
  function automatic string compare_words(string label, word_queue_t expected, word_queue_t seen);
    /* verilator no_inline_task */
    word_queue_t sorted;
    sorted = sort_words(seen);
    for (int i = 0; i < expected.size() || i < sorted.size(); i++) begin
      if (i >= expected.size())
        return $sformatf("%s: extra word %0d, seen %h", label, i, sorted[i]);
      if (i >= sorted.size())
        return $sformatf("%s: missing word %0d, expected %h", label, i, expected[i]);
      if (expected[i] != sorted[i])
        return $sformatf("%s: word %0d expected %h, seen %h", label, i, expected[i], sorted[i]);
    end
    return "";
  endfunction

  // an event that may have lost rois: its union must be the union of some of the rois sent
  function automatic string check_subset(string label, word_queue_t words, word_queue_t rois);
    /* verilator no_inline_task */
    box_queue_t module_boxes [16];
    bit module_full [16];
    box_queue_t candidates [16];

    foreach (module_full[m])
      module_full[m] = 0;
    foreach (words[i])
      if (output_kind(words[i]) == KIND_RECTANGLE)
        module_boxes[word_module(words[i])].push_back(output_box(words[i]));
      else if (output_kind(words[i]) == KIND_FULL)
        module_full[word_module(words[i])] = 1;
    foreach (rois[i]) begin
      box_t box;
      if (clip_roi(rois[i], box))
        candidates[word_module(rois[i])].push_back(box);
    end

    for (int m = 0; m < 16; m++) begin
      box_queue_t contained;
      if (module_full[m]) begin
        if (candidates[m].size() <= MODULE_ROIS)
          return $sformatf("%s module %0d: full readout with only %0d rois sent", label, m, candidates[m].size());
        continue;
      end
      if (module_boxes[m].size() == 0)
        continue;
      foreach (candidates[m][i])
        if (box_inside(candidates[m][i], module_boxes[m]))
          contained.push_back(candidates[m][i]);
      if (!same_union(contained, module_boxes[m]))
        return $sformatf("%s module %0d: the rectangles are not the union of rois that were sent", label, m);
    end
    return "";
  endfunction

  // sparse events: maps each rectangle back to its roi and counts the leading rois kept on each link
  function automatic string kept_prefix(string label, word_queue_t words, word_queue_t rois, int_queue_t links,
                                        int_queue_t orders, output int kept [4]);
    /* verilator no_inline_task */
    bit [63:0] used [4];
    string message;
    message = "";
    foreach (kept[link]) begin
      kept[link] = 0;
      used[link] = 0;
    end
    for (int i = 0; i < words.size() - 1; i++) begin
      bit found;
      box_t box;
      box = output_box(words[i]);
      found = 0;
      foreach (rois[j])
        if (!found && word_module(rois[j]) == word_module(words[i]) && output_kind(words[i]) == KIND_RECTANGLE) begin
          box_t sent_box;
          if (clip_roi(rois[j], sent_box) && same_box(sent_box, box)) begin
            found = 1;
            used[links[j]][orders[j]] = 1'b1;
          end
        end
      if (!found && message == "")
        message = $sformatf("%s: word %h matches no roi that was sent", label, words[i]);
    end
    foreach (kept[link]) begin
      while (kept[link] < 64 && used[link][kept[link]])
        kept[link]++;
      if (kept[link] < 64 && (used[link] >> kept[link]) != 0 && message == "")
        message = $sformatf("%s link %0d: kept rois 0x%h are not the first ones that were sent", label, link,
                            used[link]);
    end
    return message;
  endfunction

  // case files: the first value is the word count
  function automatic int read_case_file(string path, output word_queue_t words);
    /* verilator no_inline_task */
    int handle;
    int count;
    word_queue_t values;

    words = '{};
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while (!$feof(handle)) begin
      string line;
      logic [63:0] value;
      if ($fgets(line, handle) > 0)
        if ($sscanf(line, "%h", value) == 1)
          values.push_back(value);
    end
    $fclose(handle);
    if (values.size() == 0)
      return -1;
    count = int'(values.pop_front());
    words = values;
    return count;
  endfunction

endpackage
