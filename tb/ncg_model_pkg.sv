package ncg_model_pkg;

  localparam logic [31:0] ID_VALUE = 32'h4E43_4701;
  localparam logic [7:0] COLUMN_ENABLE_RESET = 8'hFF;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_LEVEL = 2'd1;
  localparam logic [1:0] KIND_VALUE = 2'd2;

  localparam int REGION_DESCRIPTOR = 0;
  localparam int REGION_LEVEL = 4;
  localparam int REGION_VALUES = 5;

  // loads whose malformed beat is followed by a legal descriptor beat of the same load (kinds of ncg_load::build)
  localparam int KIND_REOPEN_FIRST = 4;
  localparam int KIND_REOPEN_LAST = 8;

  typedef struct packed {
    logic [7:0] tag;
    logic [7:0] column_mask;
    logic [11:0] row_count;
    logic [19:0] first_row;
  } request_t;

  typedef struct packed {
    logic [2:0] slice;
    logic [2:0] region;
    logic [7:0] addr;
    logic [255:0] data;
    logic last;
  } load_beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] info;
  } lane_beat_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0] lane;
    logic [7:0] tag;
    logic request_end;
    logic [3:0] error_headers;
    logic [2:0] filled_lanes;
  } out_beat_t;

  function automatic logic [15:0] lane_info(int column, logic [1:0] kind, int bytes, bit row_end,
                                            bit request_end, bit error);
    logic [15:0] info;
    info = '0;
    info[2:0] = column[2:0];
    info[4:3] = kind;
    info[9:5] = bytes[4:0];
    info[10] = row_end;
    info[11] = request_end;
    info[12] = error;
    info[13] = 1'b1;
    return info;
  endfunction

  function automatic int popcount8(logic [7:0] bits);
    int n;
    n = 0;
    for (int i = 0; i < 8; i++)
      n += int'(bits[i]);
    return n;
  endfunction

  // column page with its descriptor, offset words, level entries and value bytes
  class ncg_page;
    bit [19:0] first_row;
    int rows;
    int depth;
    int width;
    bit [3:0] list_def [3];
    bit [3:0] leaf_def;
    bit [19:0] base [3];
    bit [31:0] offset [3][256];
    bit [7:0] entry [2048];
    bit [7:0] value [8192];
    int words [3];
    int entries;
    int bytes;
    int elements [3];
    bit overflow;

    int null_pct;
    int empty_pct;
    int null_leaf_pct;
    int min_length;
    int max_length;
    int element_limit;

    function new(int depth_in, int width_in, bit [19:0] first_row_in);
      depth = depth_in;
      width = width_in;
      first_row = first_row_in;
      for (int level = 0; level < 3; level++) begin
        list_def[level] = 4'(2 * level + 2);
        base[level] = 20'($urandom);
        elements[level] = 0;
        words[level] = 0;
      end
      leaf_def = 4'(2 * depth + 1);
      rows = 0;
      entries = 0;
      bytes = 0;
      overflow = 0;
      null_pct = 20;
      empty_pct = 20;
      null_leaf_pct = 20;
      min_length = 1;
      max_length = 2;
      element_limit = 255;
    endfunction

    function bit starts(int level, bit [7:0] code);
      if (level >= depth)
        return 0;
      return (int'(code[5:4]) <= level + 1) && (code[3:0] >= list_def[level]);
    endfunction

    function bit present(bit [7:0] code);
      return code[3:0] >= leaf_def;
    endfunction

    // entry building

    function void add_entry(int rep, int def);
      bit [7:0] code;
      code = {2'b00, 2'(rep), 4'(def)};
      if (entries >= 2048) begin
        overflow = 1;
        return;
      end
      entry[entries] = code;
      for (int level = 0; level < 3; level++)
        if (starts(level, code))
          elements[level]++;
      if (present(code)) begin
        for (int i = 0; i < (1 << width); i++) begin
          if (bytes >= 8192)
            overflow = 1;
          else
            value[bytes] = 8'($urandom);
          bytes++;
        end
      end
      entries++;
    endfunction

    function void add_leaf(int rep);
      if (int'($urandom_range(99)) < null_leaf_pct)
        add_entry(rep, 2 * depth);
      else
        add_entry(rep, 2 * depth + 1);
    endfunction

    function int list_length();
      int pick;
      pick = int'($urandom_range(99));
      if (pick < null_pct)
        return -1;
      if (pick < null_pct + empty_pct)
        return 0;
      return int'($urandom_range(max_length, min_length));
    endfunction

    function void add_list2(int rep);
      int length;
      length = list_length();
      if (length < 0)
        add_entry(rep, 4);
      else if (length == 0)
        add_entry(rep, 5);
      else
        for (int i = 0; i < length; i++)
          add_leaf(i == 0 ? rep : 3);
    endfunction

    function void add_list1(int rep);
      int length;
      length = list_length();
      if (length < 0)
        add_entry(rep, 2);
      else if (length == 0)
        add_entry(rep, 3);
      else
        for (int i = 0; i < length; i++) begin
          if (depth == 2)
            add_leaf(i == 0 ? rep : 2);
          else
            add_list2(i == 0 ? rep : 2);
        end
    endfunction

    function void add_list0();
      int length;
      length = list_length();
      if (length < 0)
        add_entry(0, 0);
      else if (length == 0)
        add_entry(0, 1);
      else
        for (int i = 0; i < length; i++) begin
          if (depth == 1)
            add_leaf(i == 0 ? 0 : 1);
          else
            add_list1(i == 0 ? 0 : 1);
        end
    endfunction

    // a row that breaks a limit is replaced by a null row
    function bit add_row();
      int saved_entries;
      int saved_bytes;
      int saved_elements [3];
      bit too_big;
      if (rows >= 255)
        return 0;
      saved_entries = entries;
      saved_bytes = bytes;
      saved_elements = elements;
      if (depth == 0)
        add_leaf(0);
      else
        add_list0();
      too_big = overflow || bytes > 8192;
      for (int level = 0; level < 3; level++)
        if (elements[level] > element_limit)
          too_big = 1;
      if (too_big) begin
        entries = saved_entries;
        bytes = saved_bytes;
        elements = saved_elements;
        overflow = 0;
        add_entry(0, 0);
        if (overflow) begin
          entries = saved_entries;
          overflow = 0;
          return 0;
        end
      end
      rows++;
      return 1;
    endfunction

    function void fill(int row_target);
      for (int r = 0; r < row_target; r++)
        if (!add_row())
          break;
      finish();
    endfunction

    // depth 1 only: one row holding a list of the given length
    function void add_wide_row(int length);
      for (int i = 0; i < length; i++)
        add_leaf(i == 0 ? 0 : 1);
      rows++;
    endfunction

    // offset memories

    function void put_word(int level, int index, int child, int first, int bytes_before);
      if (index < 256)
        offset[level][index] = {13'(bytes_before), 11'(first), 8'(child)};
    endfunction

    function void finish();
      int item [3];
      int count [3];
      int bytes_before;
      bit [7:0] code;
      for (int level = 0; level < 3; level++) begin
        item[level] = 0;
        count[level] = 0;
      end
      bytes_before = 0;
      for (int e = 0; e < entries; e++) begin
        code = entry[e];
        if (code[5:4] == 2'd0) begin
          put_word(0, item[0], count[0], e, bytes_before);
          item[0]++;
        end
        for (int level = 1; level < 3; level++)
          if (level <= depth && starts(level - 1, code)) begin
            put_word(level, item[level], count[level], e, bytes_before);
            item[level]++;
          end
        for (int level = 0; level < 3; level++)
          if (starts(level, code))
            count[level]++;
        if (present(code))
          bytes_before += 1 << width;
      end
      for (int level = 0; level < 3; level++) begin
        words[level] = 0;
        if (level <= depth) begin
          put_word(level, item[level], count[level], entries, bytes_before);
          words[level] = item[level] + 1 > 256 ? 256 : item[level] + 1;
        end
      end
    endfunction

    function ncg_page copy_with_new_values();
      ncg_page other;
      other = new(depth, width, first_row);
      other.rows = rows;
      other.list_def = list_def;
      other.leaf_def = leaf_def;
      other.base = base;
      other.entry = entry;
      other.entries = entries;
      other.bytes = bytes;
      other.elements = elements;
      for (int i = 0; i < 8192; i++)
        other.value[i] = 8'($urandom);
      other.finish();
      return other;
    endfunction

    function logic [255:0] descriptor(int width_code);
      logic [255:0] data;
      data = '0;
      data[19:0] = first_row;
      data[27:20] = 8'(rows);
      data[29:28] = 2'(depth);
      data[33:30] = list_def[0];
      data[37:34] = list_def[1];
      data[41:38] = list_def[2];
      data[45:42] = leaf_def;
      data[48:46] = 3'(width_code);
      data[79:60] = base[0];
      data[99:80] = base[1];
      data[119:100] = base[2];
      return data;
    endfunction
  endclass

  // one load on the page link and the slice state it leaves
  class ncg_load;
    int slice;
    ncg_page page;
    bit descriptor_first;
    bit bad_width;
    bit bad_beats;
    bit reopened;
    load_beat_t beats[$];

    function new(ncg_page page_in, int slice_in);
      page = page_in;
      slice = slice_in;
      descriptor_first = 1;
      bad_width = 0;
      bad_beats = 0;
      reopened = 0;
    endfunction

    function load_beat_t beat(int region, int addr, logic [255:0] data);
      load_beat_t b;
      b.slice = 3'(slice);
      b.region = 3'(region);
      b.addr = 8'(addr);
      b.data = data;
      b.last = 1'b0;
      return b;
    endfunction

    // kind 0 is a normal load, 1 has a bad width code, 2 carries dropped beats and 3 starts without a descriptor.
    // kinds 4 to 8 carry a legal descriptor beat after a malformed beat of the same load, which does not reopen it:
    // the malformed beat is one of region 6 or 7 (4), the load's first beat, of region 1 to 5 (5), an offset beat at
    // address 32 or above (6), a level beat at address 64 or above (7), or the load's first descriptor, with a width
    // code of 5 to 7 (8). The page's beats follow that descriptor, or with descriptor_last it is the load's last beat.
    function void build(int kind, bit descriptor_last = 0);
      load_beat_t body[$];
      load_beat_t grouped[$];
      load_beat_t b;
      logic [255:0] data;
      int order[$];
      int region_next;
      int position;
      int levels;

      levels = page.depth < 2 ? page.depth : 2;
      for (int level = 0; level <= levels; level++)
        for (int a = 0; a < (page.words[level] + 7) / 8; a++) begin
          for (int i = 0; i < 8; i++)
            data[32 * i +: 32] = page.offset[level][8 * a + i];
          body.push_back(beat(level + 1, a, data));
        end
      for (int a = 0; a < (page.entries + 31) / 32; a++) begin
        for (int k = 0; k < 32; k++)
          data[8 * k +: 8] = page.entry[32 * a + k];
        body.push_back(beat(REGION_LEVEL, a, data));
      end
      for (int a = 0; a < (page.bytes + 31) / 32; a++) begin
        for (int k = 0; k < 32; k++)
          data[8 * k +: 8] = page.value[32 * a + k];
        body.push_back(beat(REGION_VALUES, a, data));
      end
      // regions after the descriptor come in any order, beat by beat or region by region
      if ($urandom_range(1) == 0) begin
        for (int i = body.size() - 1; i > 0; i--) begin
          position = int'($urandom_range(i));
          b = body[i];
          body[i] = body[position];
          body[position] = b;
        end
      end else begin
        for (int region = 1; region <= REGION_VALUES; region++)
          order.push_back(region);
        for (int i = order.size() - 1; i > 0; i--) begin
          position = int'($urandom_range(i));
          region_next = order[i];
          order[i] = order[position];
          order[position] = region_next;
        end
        foreach (order[k])
          foreach (body[i])
            if (body[i].region == 3'(order[k]))
              grouped.push_back(body[i]);
        body = grouped;
      end

      if (kind == 2) begin
        bad_beats = 1;
        for (int n = 0; n < 3; n++) begin
          for (int k = 0; k < 8; k++)
            data[32 * k +: 32] = $urandom;
          case (n)
            0: b = beat(6 + int'($urandom_range(1)), $urandom_range(255), data);
            1: b = beat(1 + int'($urandom_range(2)), $urandom_range(255, 32), data);
            default: b = beat(REGION_LEVEL, $urandom_range(255, 64), data);
          endcase
          position = int'($urandom_range(body.size() - 1));
          body.insert(position, b);
        end
      end

      if (kind >= KIND_REOPEN_FIRST && kind <= KIND_REOPEN_LAST) begin
        build_reopened(kind, body, descriptor_last);
        return;
      end

      if (kind == 3) begin
        descriptor_first = 0;
        for (int i = 0; i < body.size(); i++)
          if (body[i].region == 3'(REGION_LEVEL)) begin
            b = body[i];
            body.delete(i);
            body.push_front(b);
            break;
          end
      end else begin
        bad_width = kind == 1;
        beats.push_back(beat(REGION_DESCRIPTOR, $urandom_range(255),
                             page.descriptor(kind == 1 ? 5 + int'($urandom_range(2)) : page.width)));
      end
      foreach (body[i])
        beats.push_back(body[i]);
      beats[beats.size() - 1].last = 1'b1;
    endfunction

    // kinds 4 to 8 of build, from the page's beats in the order that build chose
    function void build_reopened(int kind, load_beat_t body[$], bit descriptor_last);
      load_beat_t bad;
      logic [255:0] data;
      int split;
      int region;

      reopened = 1;
      for (int k = 0; k < 8; k++)
        data[32 * k +: 32] = $urandom;
      split = 0;
      case (kind)
        4: begin
          bad_beats = 1;
          bad = beat(6 + int'($urandom_range(1)), $urandom_range(255), data);
          split = int'($urandom_range(body.size()));
        end
        5: begin
          descriptor_first = 0;
          region = 1 + int'($urandom_range(4));
          bad = beat(region, region == REGION_VALUES ? $urandom_range(255) : $urandom_range(region == REGION_LEVEL ? 63 : 31),
                     data);
        end
        6: begin
          bad_beats = 1;
          bad = beat(1 + int'($urandom_range(2)), $urandom_range(255, 32), data);
          split = int'($urandom_range(body.size()));
        end
        7: begin
          bad_beats = 1;
          bad = beat(REGION_LEVEL, $urandom_range(255, 64), data);
          split = int'($urandom_range(body.size()));
        end
        default: begin
          bad_width = 1;
          bad = beat(REGION_DESCRIPTOR, $urandom_range(255), page.descriptor(5 + int'($urandom_range(2))));
        end
      endcase

      if (kind == 4 || kind == 6 || kind == 7) begin
        beats.push_back(beat(REGION_DESCRIPTOR, $urandom_range(255), page.descriptor(page.width)));
        for (int i = 0; i < split; i++)
          beats.push_back(body[i]);
      end
      beats.push_back(bad);
      beats.push_back(beat(REGION_DESCRIPTOR, $urandom_range(255), page.descriptor(page.width)));
      if (!descriptor_last)
        for (int i = split; i < body.size(); i++)
          beats.push_back(body[i]);
      beats[beats.size() - 1].last = 1'b1;
    endfunction

    function bit sets_error();
      return bad_width || bad_beats || !descriptor_first;
    endfunction

    function bit leaves_page();
      return descriptor_first && !bad_width && !bad_beats;
    endfunction
  endclass

  function automatic string load_kind_name(int kind);
    case (kind)
      0: return "good load";
      1: return "width code above 4";
      2: return "dropped beats";
      3: return "no descriptor first";
      4: return "beat of region 6 or 7, then a descriptor";
      5: return "first beat of region 1 to 5, then a descriptor";
      6: return "offset address past 31, then a descriptor";
      7: return "level address past 63, then a descriptor";
      8: return "first descriptor with width code 5 to 7, then a legal one";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  // expected output

  function automatic bit column_in_error(ncg_page page, request_t request);
    logic [20:0] request_end_row;
    logic [20:0] page_end_row;
    if (page == null)
      return 1;
    request_end_row = 21'(request.first_row) + 21'(request.row_count);
    page_end_row = 21'(page.first_row) + 21'(page.rows);
    return request.first_row < page.first_row || request_end_row > page_end_row;
  endfunction

  function automatic void column_stream(ncg_page page, int column, request_t request,
                                        ref lane_beat_t stream[$]);
    logic [127:0] data;
    bit error;
    int depth;
    int r0;
    int r_end;
    int start_entry;
    int count;
    int start_byte;
    int child [3];
    logic [19:0] running [3];
    int first_slot;
    int i;
    int e;
    int word;
    logic [7:0] entry_mask;
    logic [7:0] start_mask [3];
    logic [7:0] valid_mask;
    logic [7:0] row_mask;
    bit row_end;
    bit [7:0] code;
    bit [7:0] next_code;
    int total_bytes;
    int previous_bytes;
    int value_beats;

    first_slot = stream.size();
    depth = page == null ? 0 : page.depth;
    error = column_in_error(page, request);

    data = '0;
    data[19:0] = request.first_row;
    data[31:20] = request.row_count;
    data[33:32] = 2'(depth);
    data[101:94] = request.tag;
    if (error) begin
      data[102] = 1'b1;
      stream.push_back({data, lane_info(column, KIND_HEADER, 16, 0, 1, 1)});
      return;
    end

    r0 = int'(request.first_row - page.first_row);
    r_end = r0 + int'(request.row_count);
    start_entry = int'(page.offset[0][r0][18:8]);
    count = (int'(page.offset[0][r_end][18:8]) - start_entry) & 2047;
    if (count == 0)
      count = 2048;
    start_byte = int'(page.offset[0][r0][31:19]);
    child[0] = int'(page.offset[0][r0][7:0]);
    child[1] = int'(page.offset[1][child[0]][7:0]);
    child[2] = int'(page.offset[2][child[1]][7:0]);
    for (int level = 0; level < 3; level++)
      running[level] = level < depth ? page.base[level] + 20'(child[level]) : 20'd0;

    data[53:34] = running[0];
    data[73:54] = running[1];
    data[93:74] = running[2];
    data[115:103] = 13'(start_byte);
    data[126:116] = 11'(start_entry);
    stream.push_back({data, lane_info(column, KIND_HEADER, 16, 0, 0, 0)});

    total_bytes = 0;
    value_beats = 0;
    i = 0;
    while (i < count) begin
      e = (start_entry + i) & 2047;
      word = e >> 3;
      entry_mask = '0;
      valid_mask = '0;
      row_mask = '0;
      for (int level = 0; level < 3; level++)
        start_mask[level] = '0;
      row_end = 0;
      previous_bytes = total_bytes;
      do begin
        code = page.entry[e];
        entry_mask[e & 7] = 1'b1;
        for (int level = 0; level < 3; level++)
          if (page.starts(level, code))
            start_mask[level][e & 7] = 1'b1;
        if (page.present(code)) begin
          valid_mask[e & 7] = 1'b1;
          total_bytes += 1 << page.width;
        end
        if (code[5:4] == 2'd0)
          row_mask[e & 7] = 1'b1;
        next_code = page.entry[(e + 1) & 2047];
        if (i == count - 1 || next_code[5:4] == 2'd0)
          row_end = 1;
        i++;
        e = (start_entry + i) & 2047;
      end while (i < count && (e & 7) != 0);

      data = '0;
      data[19:0] = running[0];
      data[39:20] = running[1];
      data[59:40] = running[2];
      data[67:60] = start_mask[0];
      data[75:68] = start_mask[1];
      data[83:76] = start_mask[2];
      data[91:84] = valid_mask;
      data[99:92] = row_mask;
      data[107:100] = entry_mask;
      data[118:108] = 11'(word << 3);
      stream.push_back({data, lane_info(column, KIND_LEVEL, 16, row_end, 0, 0)});
      for (int level = 0; level < 3; level++)
        if (level < depth)
          running[level] = running[level] + 20'(popcount8(start_mask[level]));

      for (int n = previous_bytes / 16; n < total_bytes / 16; n++) begin
        data = '0;
        for (int k = 0; k < 16; k++)
          data[8 * k +: 8] = page.value[(start_byte + 16 * value_beats + k) & 8191];
        stream.push_back({data, lane_info(column, KIND_VALUE, 16, 0, 0, 0)});
        value_beats++;
      end
    end
    if (total_bytes % 16 != 0) begin
      data = '0;
      for (int k = 0; k < total_bytes % 16; k++)
        data[8 * k +: 8] = page.value[(start_byte + 16 * value_beats + k) & 8191];
      stream.push_back({data, lane_info(column, KIND_VALUE, total_bytes % 16, 0, 0, 0)});
    end
    stream[stream.size() - 1].info[11] = 1'b1;
  endfunction

  function automatic void expect_request(ncg_page pages[8], logic [7:0] enable, request_t request,
                                         ref out_beat_t beats[$]);
    lane_beat_t stream[$];
    int first [9];
    int length [8];
    int longest;
    int lane;
    out_beat_t beat;
    logic [7:0] active;

    active = request.column_mask & enable;
    beat = '0;
    beat.tag = request.tag;
    if (request.row_count == 0 || active == 0) begin
      beat.lane[11] = 1'b1;
      beat.request_end = 1'b1;
      beats.push_back(beat);
      return;
    end

    longest = 0;
    for (int c = 0; c < 8; c++) begin
      first[c] = stream.size();
      if (active[c])
        column_stream(pages[c], c, request, stream);
      length[c] = stream.size() - first[c];
      if (length[c] > longest)
        longest = length[c];
    end
    first[8] = stream.size();

    for (int k = 0; k < longest; k++) begin
      lane = 0;
      for (int c = 0; c < 8; c++)
        if (length[c] > k) begin
          beat.data[128 * lane +: 128] = stream[first[c] + k].data;
          beat.lane[16 * lane +: 16] = stream[first[c] + k].info;
          beat.filled_lanes++;
          if (stream[first[c] + k].info[4:3] == KIND_HEADER && stream[first[c] + k].info[12])
            beat.error_headers++;
          lane++;
          if (lane == 4) begin
            beats.push_back(beat);
            beat = '0;
            beat.tag = request.tag;
            lane = 0;
          end
        end
      if (lane != 0) begin
        beats.push_back(beat);
        beat = '0;
        beat.tag = request.tag;
      end
    end
    beats[beats.size() - 1].request_end = 1'b1;
  endfunction

  // first output beat without contention, in clk cycles after acceptance, by the stream that sets it

  localparam int LATENCY_ERROR = 4;
  localparam int LATENCY_NO_COMMAND = 5;
  localparam int LATENCY_KINDS = 6;
  localparam int LATENCY_CYCLES [LATENCY_KINDS] = '{19, 19, 20, 22, 17, 10};

  // the output credit must be counted seven cycles ahead of the beat
  localparam int LATENCY_CREDIT_LEAD = 7;

  function automatic string latency_name(int kind);
    if (kind == LATENCY_ERROR)
      return "error header";
    if (kind == LATENCY_NO_COMMAND)
      return "no slice command";
    return $sformatf("depth %0d", kind);
  endfunction

  // the first output beat carries the headers of the lowest four active columns, so the slowest of them sets it
  function automatic int latency_kind(ncg_page pages[8], logic [7:0] enable, request_t request);
    logic [7:0] active;
    int kind;
    int column_kind;
    int columns;

    active = request.column_mask & enable;
    if (request.row_count == 0 || active == 0)
      return LATENCY_NO_COMMAND;
    kind = LATENCY_ERROR;
    columns = 0;
    for (int c = 0; c < 8 && columns < 4; c++)
      if (active[c]) begin
        columns++;
        column_kind = column_in_error(pages[c], request) ? LATENCY_ERROR : pages[c].depth;
        if (LATENCY_CYCLES[column_kind] > LATENCY_CYCLES[kind] ||
            (LATENCY_CYCLES[column_kind] == LATENCY_CYCLES[kind] && column_kind > kind))
          kind = column_kind;
      end
    return kind;
  endfunction

  // hand-worked examples checked against the model

  function automatic int self_check_beat(string name, out_beat_t got, logic [127:0] data [4],
                                         logic [15:0] info [4], logic [7:0] tag);
    int errors;
    errors = 0;
    for (int lane = 0; lane < 4; lane++)
      if (got.data[128 * lane +: 128] !== data[lane] || got.lane[16 * lane +: 16] !== info[lane]) begin
        $display("model self-check %s lane %0d: data %h info %h, hand-worked %h %h", name, lane,
                 got.data[128 * lane +: 128], got.lane[16 * lane +: 16], data[lane], info[lane]);
        errors++;
      end
    if (got.tag !== tag) begin
      $display("model self-check %s: tag %h, hand-worked %h", name, got.tag, tag);
      errors++;
    end
    return errors;
  endfunction

  function automatic int model_self_check();
    ncg_page pages[8];
    ncg_page page;
    out_beat_t beats[$];
    request_t request;
    logic [127:0] data [4];
    logic [15:0] info [4];
    int errors;
    logic [19:0] first_row;

    errors = 0;
    first_row = 20'h4_1200;

    // depth 1 rows [1,2], [], null, [3] with 4-byte values
    page = new(1, 2, first_row);
    page.base[0] = 20'h0_0100;
    page.add_entry(0, 3);
    page.add_entry(1, 3);
    page.add_entry(0, 1);
    page.add_entry(0, 0);
    page.add_entry(0, 3);
    page.rows = 4;
    for (int b = 0; b < 12; b++)
      page.value[b] = 8'(8'h10 + b);
    page.finish();

    if (page.offset[0][0] !== 32'h0000_0000 || page.offset[0][1] !== 32'h0040_0202 ||
        page.offset[0][2] !== 32'h0040_0302 || page.offset[0][3] !== 32'h0040_0402 ||
        page.offset[0][4] !== 32'h0060_0503 || page.offset[1][2] !== 32'h0040_0400 ||
        page.offset[1][3] !== 32'h0060_0500) begin
      $display("model self-check: offset words %h %h %h %h %h / %h %h", page.offset[0][0],
               page.offset[0][1], page.offset[0][2], page.offset[0][3], page.offset[0][4],
               page.offset[1][2], page.offset[1][3]);
      errors++;
    end

    pages[1] = page;

    // row 3 alone on column 1
    request = {8'h5A, 8'h02, 12'd1, first_row + 20'd3};
    expect_request(pages, 8'hFF, request, beats);
    if (beats.size() != 3) begin
      $display("model self-check: %0d beats for row 3, hand-worked 3", beats.size());
      errors++;
    end else begin
      data = '{default: '0};
      info = '{default: '0};
      data[0] = {1'b0, 11'd4, 13'd8, 1'b0, 8'h5A, 20'd0, 20'd0, 20'h0_0102, 2'd1, 12'd1, first_row + 20'd3};
      info[0] = 16'h2201;
      errors += self_check_beat("row 3 header", beats[0], data, info, 8'h5A);
      data[0] = {9'd0, 11'd0, 8'h10, 8'h10, 8'h10, 8'h00, 8'h00, 8'h10, 20'd0, 20'd0, 20'h0_0102};
      info[0] = 16'h2609;
      errors += self_check_beat("row 3 level", beats[1], data, info, 8'h5A);
      data[0] = {96'd0, 32'h1B1A_1918};
      info[0] = 16'h2891;
      errors += self_check_beat("row 3 value", beats[2], data, info, 8'h5A);
      if (!beats[2].request_end || beats[0].request_end)
        errors++;
    end

    // rows 0 to 3 on columns 1 and 5, page 5 missing
    beats.delete();
    request = {8'hC3, 8'h22, 12'd4, first_row};
    expect_request(pages, 8'hFF, request, beats);
    if (beats.size() != 3) begin
      $display("model self-check: %0d beats for rows 0 to 3, hand-worked 3", beats.size());
      errors++;
    end else begin
      data = '{default: '0};
      info = '{default: '0};
      data[0] = {1'b0, 11'd0, 13'd0, 1'b0, 8'hC3, 20'd0, 20'd0, 20'h0_0100, 2'd1, 12'd4, first_row};
      info[0] = 16'h2201;
      data[1] = {1'b0, 11'd0, 13'd0, 1'b1, 8'hC3, 20'd0, 20'd0, 20'd0, 2'd0, 12'd4, first_row};
      info[1] = 16'h3A05;
      errors += self_check_beat("two-column header", beats[0], data, info, 8'hC3);
      data = '{default: '0};
      info = '{default: '0};
      data[0] = {9'd0, 11'd0, 8'h1F, 8'h1D, 8'h13, 8'h00, 8'h00, 8'h13, 20'd0, 20'd0, 20'h0_0100};
      info[0] = 16'h2609;
      errors += self_check_beat("two-column level", beats[1], data, info, 8'hC3);
      data[0] = {32'd0, 96'h1B1A_1918_1716_1514_1312_1110};
      info[0] = 16'h2991;
      errors += self_check_beat("two-column value", beats[2], data, info, 8'hC3);
      if (beats[0].error_headers != 1 || beats[0].filled_lanes != 2)
        errors++;
    end

    // empty request
    beats.delete();
    request = {8'h07, 8'h00, 12'd9, first_row};
    expect_request(pages, 8'hFF, request, beats);
    if (beats.size() != 1 || beats[0].lane !== 64'h0800 || beats[0].data !== '0 || !beats[0].request_end) begin
      $display("model self-check: empty request gives %0d beats", beats.size());
      errors++;
    end

    if (errors == 0)
      $display("model self-check passed");
    return errors;
  endfunction

endpackage
