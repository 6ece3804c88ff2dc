package tlsu_model_pkg;

  typedef bit [41:0] line_t;
  typedef bit [511:0] data_t;
  typedef bit [63:0] mask_t;

  localparam int OP_LOAD = 0;
  localparam int OP_STORE = 1;
  localparam int OP_TRANSPOSE = 2;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_CANCELLED = 2;

  localparam int RETURN_LATENCY = 9;
  localparam int RETURN_LATENCY_LIMIT = 12;

  // an older tile's fault counts against a younger report once it is this many cycles old
  localparam int FAULT_ORDER_SLACK = 4;

  typedef enum int {TILE_ACTIVE, TILE_REPORTED, TILE_CANCELLED, TILE_ERROR} tile_state_t;

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic data_t expand_mask(mask_t mask);
    data_t bits = '0;
    for (int j = 0; j < 64; j++) bits[8*j +: 8] = {8{mask[j]}};
    return bits;
  endfunction

  class tlsu_desc;
    bit [1:0] op;
    bit [47:0] base;
    bit [31:0] stride;
    bit [4:0] rows;
    bit [6:0] bytes;
    bit [1:0] esize;
    bit [2:0] treg;
    bit [5:0] tag;

    function new();
      op = 0;
      base = 0;
      stride = 0;
      rows = 0;
      bytes = 0;
      esize = 0;
      treg = 0;
      tag = 0;
    endfunction

    function tlsu_desc copy();
      tlsu_desc other = new();
      other.op = op;
      other.base = base;
      other.stride = stride;
      other.rows = rows;
      other.bytes = bytes;
      other.esize = esize;
      other.treg = treg;
      other.tag = tag;
      return other;
    endfunction

    function bit is_error();
      if (op == 3 || esize == 3) return 1;
      if (rows == 0 || rows > 16) return 1;
      if (bytes == 0 || bytes > 64) return 1;
      if (op == OP_TRANSPOSE && int'(bytes) > (16 << esize)) return 1;
      return 0;
    endfunction

    function bit [47:0] row_address(int row);
      bit [47:0] step = {{16{stride[31]}}, stride};
      return base + step * 48'(row);
    endfunction

    function int row_offset(int row);
      bit [47:0] address = row_address(row);
      return int'(address[5:0]);
    endfunction

    function int line_count(int row);
      return (row_offset(row) + int'(bytes) > 64) ? 2 : 1;
    endfunction

    function line_t row_line(int row, int half);
      bit [47:0] address = row_address(row);
      return line_t'(address[47:6]) + line_t'(half);
    endfunction

    // rows of a store that share bytes must reach memory in row order
    function bit overlapping();
      longint distance = longint'($signed(stride));
      if (distance < 0) distance = -distance;
      return rows > 1 && distance < longint'(bytes);
    endfunction

    // lines from the lowest row to the end of the highest, counted modulo the line space so that a range may wrap
    function void line_range(output line_t first, output line_t count);
      bit [47:0] low = stride[31] ? row_address(int'(rows) - 1) : base;
      bit [47:0] high = stride[31] ? base : row_address(int'(rows) - 1);
      bit [47:0] end_byte = high + 48'(bytes) - 48'd1;
      first = line_t'(low[47:6]);
      count = line_t'(end_byte[47:6]) - first + 42'd1;
    endfunction

    function bit overlaps(tlsu_desc other);
      line_t first;
      line_t count;
      line_t other_first;
      line_t other_count;
      if (is_error() || other.is_error()) return 0;
      line_range(first, count);
      other.line_range(other_first, other_count);
      return line_t'(other_first - first) < count || line_t'(first - other_first) < other_count;
    endfunction

    function string image();
      string names[4] = '{"load", "store", "transpose", "op3"};
      return $sformatf("tag %0d %s treg %0d base %h stride %0d rows %0d bytes %0d esize %0d",
                       tag, names[op], treg, base, $signed(stride), rows, bytes, esize);
    endfunction
  endclass

  class tlsu_memory;
    data_t lines[line_t];
    bit [63:0] salt;

    function new(bit [63:0] seed);
      salt = seed;
    endfunction

    // untouched lines read as a fixed hash of their address
    function data_t fill(line_t line);
      data_t value = '0;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = mix64({22'd0, line} ^ salt ^ (64'(i) << 56));
      return value;
    endfunction

    function data_t read(line_t line);
      if (!lines.exists(line)) lines[line] = fill(line);
      return lines[line];
    endfunction

    function void write(line_t line, mask_t enables, data_t data);
      data_t bits = expand_mask(enables);
      data_t old = read(line);
      lines[line] = (old & ~bits) | (data & bits);
    endfunction

    function bit [7:0] read_byte(bit [47:0] address);
      data_t line = read(line_t'(address[47:6]));
      return line[8*address[5:0] +: 8];
    endfunction
  endclass

  class tlsu_regfile;
    data_t rows[8][16];

    function new();
      for (int t = 0; t < 8; t++)
        for (int r = 0; r < 16; r++) rows[t][r] = '0;
    endfunction

    function void randomize_contents();
      for (int t = 0; t < 8; t++)
        for (int r = 0; r < 16; r++)
          for (int w = 0; w < 16; w++) rows[t][r][32*w +: 32] = $urandom();
    endfunction

    // a column write puts element i into row i at column position index
    function void write(int treg, bit column, int index, int esize, mask_t mask, data_t data);
      int width = 1 << esize;
      if (!column) begin
        for (int j = 0; j < 64; j++)
          if (mask[j]) rows[treg][index][8*j +: 8] = data[8*j +: 8];
        return;
      end
      for (int i = 0; i < 16; i++)
        for (int k = 0; k < width; k++)
          if (mask[4*i + k] && index * width + k < 64)
            rows[treg][i][8*(index * width + k) +: 8] = data[8*(4*i + k) +: 8];
    endfunction

    function bit [127:0] slice(int treg, int row, int part);
      return rows[treg][row][128*part +: 128];
    endfunction
  endclass

  class tlsu_tile;
    int id;
    tlsu_desc desc;
    tile_state_t state;
    int accept_cycle;
    bit [15:0] snoop_set;
    int pass;
    int pass_start;
    bit started;
    bit pass_started;
    int answer_cycle;
    int first_request_cycle;
    int last_request_cycle;

    bit sent[16][2];
    bit opened[16];
    bit back[16][2];
    bit bad[16];
    bit finished[16];
    bit ok[16];
    int slices_read[16];
    int last_back[16];
    data_t line_data[16][2];

    int fault_cycle;
    int report_row;
    int report_cycle;
    int pending_writes;
    int last_write_cycle;
    bit footprint[line_t];

    function new(int number, tlsu_desc source, int cycle, bit [15:0] snoop);
      id = number;
      desc = source;
      state = source.is_error() ? TILE_ERROR : TILE_ACTIVE;
      accept_cycle = cycle;
      snoop_set = snoop;
      pass = 0;
      pass_start = 0;
      started = 0;
      pass_started = 0;
      answer_cycle = -1;
      first_request_cycle = -1;
      last_request_cycle = -1;
      fault_cycle = -1;
      report_row = -1;
      report_cycle = -1;
      pending_writes = 0;
      last_write_cycle = -1;
      for (int r = 0; r < 16; r++) begin
        sent[r][0] = 0;
        sent[r][1] = 0;
        opened[r] = 0;
        back[r][0] = 0;
        back[r][1] = 0;
        bad[r] = 0;
        finished[r] = 0;
        ok[r] = 0;
        slices_read[r] = 0;
        last_back[r] = -1;
        line_data[r][0] = '0;
        line_data[r][1] = '0;
      end
      if (state != TILE_ERROR)
        for (int r = 0; r < int'(desc.rows); r++)
          for (int h = 0; h < desc.line_count(r); h++) footprint[desc.row_line(r, h)] = 1;
    endfunction

    function bit is_store();
      return desc.op == OP_STORE;
    endfunction

    function int rows();
      return int'(desc.rows);
    endfunction

    function bit row_sent(int row);
      for (int h = 0; h < desc.line_count(row); h++)
        if (!sent[row][h]) return 0;
      return 1;
    endfunction

    function bit row_back(int row);
      for (int h = 0; h < desc.line_count(row); h++)
        if (!back[row][h]) return 0;
      return 1;
    endfunction

    function bit outstanding();
      for (int r = pass_start; r < rows(); r++)
        for (int h = 0; h < desc.line_count(r); h++)
          if (sent[r][h] && !back[r][h]) return 1;
      return 0;
    endfunction

    // a store row is issued with its row command, which its first TRF read follows by a cycle
    function bit pass_issued();
      for (int r = pass_start; r < rows(); r++)
        if (!row_sent(r) && !(is_store() && slices_read[r] > 0)) return 0;
      return 1;
    endfunction

    function bit all_finished();
      for (int r = 0; r < rows(); r++)
        if (!finished[r]) return 0;
      return 1;
    endfunction

    function bit all_ok();
      for (int r = 0; r < rows(); r++)
        if (!ok[r]) return 0;
      return 1;
    endfunction

    function int last_activity();
      int latest = fault_cycle;
      for (int r = pass_start; r < rows(); r++)
        if (last_back[r] > latest) latest = last_back[r];
      return latest;
    endfunction

    function int lowest_bad();
      for (int r = pass_start; r < rows(); r++)
        if (bad[r]) return r;
      return -1;
    endfunction

    // an older tile that no longer holds back a younger one of its range
    function bit complete_for_fence();
      return state == TILE_ERROR || state == TILE_CANCELLED || all_finished();
    endfunction

    function void start_pass(int row, bit [15:0] snoop, int cycle);
      pass++;
      pass_start = row;
      pass_started = 0;
      answer_cycle = cycle;
      snoop_set = snoop;
      fault_cycle = -1;
      report_row = -1;
      state = TILE_ACTIVE;
      for (int r = row; r < rows(); r++) begin
        sent[r][0] = 0;
        sent[r][1] = 0;
        opened[r] = 0;
        back[r][0] = 0;
        back[r][1] = 0;
        bad[r] = 0;
        finished[r] = 0;
        ok[r] = 0;
        slices_read[r] = 0;
      end
    endfunction

    // TRF rows that a write of this tile touches: its own row, or for a transposed load one row per element
    function bit writes_row(int row);
      if (desc.op == OP_TRANSPOSE) return row < (int'(desc.bytes) + (1 << desc.esize) - 1) >> desc.esize;
      return row < rows();
    endfunction

    function bit write_pending(int row);
      if (is_store() || state == TILE_ERROR || state == TILE_CANCELLED || !writes_row(row)) return 0;
      if (desc.op != OP_TRANSPOSE) return !ok[row];
      return !all_ok();
    endfunction
  endclass

  class tlsu_access;
    tlsu_tile tile;
    int row;
    int half;
    int pass;
    int lane;
    line_t line;
    bit [8:0] tag;
    mask_t enables;
    data_t data;
    int first_cycle;
    int accept_cycle;

    function new(tlsu_tile owner, int number, int part, int which);
      tile = owner;
      row = number;
      half = part;
      pass = owner.pass;
      lane = which;
      line = owner.desc.row_line(number, part);
      tag = 0;
      enables = 0;
      data = '0;
      first_cycle = -1;
      accept_cycle = -1;
    endfunction
  endclass

  class tlsu_expect;
    tlsu_tile tile;
    int row;
    int pass;
    int ready_cycle;
    data_t data;
    mask_t mask;
    mask_t known;

    function new(tlsu_tile owner, int number, int cycle);
      tile = owner;
      row = number;
      pass = owner.pass;
      ready_cycle = cycle;
      data = '0;
      mask = 0;
      known = 0;
    endfunction
  endclass

  class tlsu_model;
    tlsu_memory memory;
    tlsu_regfile regfile;
    tlsu_tile tiles[$];
    int next_id;
    int cycle;

    tlsu_access request_wait[2];
    tlsu_access requests[int];
    tlsu_access store_wait[2];
    tlsu_access stores[int];
    tlsu_expect expects[2][$];

    int errors;
    int tiles_done;
    int lines_counted;
    int fault_reports;
    int latency_max;
    int writes_checked;
    int requests_seen;
    int stores_seen;
    int completions[3];
    int partition_rows[8];
    int rows_in_flight_max;
    int entry_max;

    // the tile that last wrote each TRF row, to order store reads against load writes
    int row_writer[8][16];
    bit [5:0] row_writer_tag[8][16];

    bit fault_info_valid;
    bit [5:0] fault_info_tag;
    bit [3:0] fault_info_row;
    bit fault_info_store;

    function new(bit [63:0] seed);
      memory = new(seed);
      regfile = new();
      next_id = 0;
      cycle = 0;
      errors = 0;
      latency_max = 0;
      rows_in_flight_max = 0;
      entry_max = 0;
      writes_checked = 0;
      requests_seen = 0;
      stores_seen = 0;
      fault_reports = 0;
      fault_info_valid = 0;
      fault_info_tag = 0;
      fault_info_row = 0;
      fault_info_store = 0;
      completions[0] = 0;
      completions[1] = 0;
      completions[2] = 0;
      for (int t = 0; t < 8; t++)
        for (int r = 0; r < 16; r++) begin
          row_writer[t][r] = -1;
          row_writer_tag[t][r] = 0;
        end
      clear();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 25) $display("[%0d] BENCH ERROR %s", cycle, message);
    endfunction

    // core reset: tiles, accesses and counters go, memory and TRF stay
    function void clear();
      tiles.delete();
      requests.delete();
      stores.delete();
      for (int lane = 0; lane < 2; lane++) begin
        request_wait[lane] = null;
        store_wait[lane] = null;
        expects[lane].delete();
      end
      tiles_done = 0;
      lines_counted = 0;
      for (int p = 0; p < 8; p++) partition_rows[p] = 0;
    endfunction

    // rows holding a reorder entry in one partition
    function int partition_of(int row);
      return 4 * (row % 2) + (row / 2) % 4;
    endfunction

    function bit idle();
      return tiles.size() == 0;
    endfunction

    function tlsu_tile find_tag(bit [5:0] tag);
      foreach (tiles[i])
        if (tiles[i].desc.tag == tag) return tiles[i];
      return null;
    endfunction

    function bit tag_busy(bit [5:0] tag);
      return find_tag(tag) != null;
    endfunction

    function bit line_in_use(line_t line);
      foreach (tiles[i])
        if (tiles[i].footprint.exists(line)) return 1;
      return 0;
    endfunction

    function tlsu_tile reported_tile();
      foreach (tiles[i])
        if (tiles[i].state == TILE_REPORTED) return tiles[i];
      return null;
    endfunction

    function void accept(tlsu_desc desc, bit [15:0] snoop);
      tlsu_tile tile = new(next_id, desc, cycle, snoop);
      next_id++;
      if (tag_busy(desc.tag)) fail($sformatf("bench reused tag %0d", desc.tag));
      tiles.push_back(tile);
    endfunction

    function void snoop_update(bit [15:0] valid);
      foreach (tiles[i]) tiles[i].snoop_set &= valid;
    endfunction

    function bit snoop_hit(tlsu_tile tile, line_t line, bit [15:0] valid, bit [671:0] lines);
      for (int i = 0; i < 16; i++)
        if (tile.snoop_set[i] && valid[i] && lines[42*i +: 42] == line) return 1;
      return 0;
    endfunction

    // no new tile starts while a fault waits for its answer or its replay is being sent
    function void check_start(tlsu_tile tile, string port);
      if (tile.pass > 0 && !tile.pass_started) begin
        foreach (tiles[i]) begin
          tlsu_tile older = tiles[i];
          if (older.id >= tile.id) break;
          if (older.state == TILE_ACTIVE && older.pass > 0 && !older.pass_started && older.answer_cycle < tile.answer_cycle)
            fail($sformatf("%s: replay of tag %0d sent ahead of the older replay of tag %0d", port, tile.desc.tag, older.desc.tag));
        end
      end
      tile.pass_started = 1;
      if (tile.started) return;

      // a tile's first line request or TRF read can come several cycles after its start, so only a tile taken after the report is judged
      foreach (tiles[i]) begin
        tlsu_tile other = tiles[i];
        bit judged;
        if (other == tile) continue;
        judged = tile.accept_cycle >= other.report_cycle;
        if (other.state == TILE_REPORTED && other.report_cycle <= cycle - 2 && judged)
          fail($sformatf("%s: tag %0d started while the fault of tag %0d is unanswered", port, tile.desc.tag, other.desc.tag));
        if (other.state == TILE_ACTIVE && other.pass > 0 && !other.pass_issued() && other.id < tile.id && judged)
          fail($sformatf("%s: tag %0d started before the replay of tag %0d was sent", port, tile.desc.tag, other.desc.tag));
      end
      if (tile.is_store()) check_store_fence(tile, port);
      tile.started = 1;
      tile.first_request_cycle = cycle;
    endfunction

    // a store starts once the older tiles of its range and the older loads of its tile register have completed
    function void check_store_fence(tlsu_tile tile, string port);
      foreach (tiles[i]) begin
        tlsu_tile older = tiles[i];
        if (older.id >= tile.id) break;
        if (older.state != TILE_ACTIVE && older.state != TILE_REPORTED) continue;
        if (older.is_store() ? older.all_finished() : older.all_ok()) continue;
        if (older.desc.overlaps(tile.desc))
          fail($sformatf("%s: store tag %0d started before the overlapping tag %0d completed", port, tile.desc.tag, older.desc.tag));
        else if (!older.is_store() && older.desc.treg == tile.desc.treg)
          fail($sformatf("%s: store tag %0d started before load tag %0d of its tile register completed", port, tile.desc.tag,
                         older.desc.tag));
        if (older.is_store() && older.desc.overlapping() && tile.desc.overlapping())
          fail($sformatf("%s: store tag %0d of overlapping rows started while store tag %0d of overlapping rows is live", port,
                         tile.desc.tag, older.desc.tag));
      end
    endfunction

    function tlsu_access pair_request(int lane, line_t line);
      foreach (tiles[i]) begin
        tlsu_tile tile = tiles[i];
        if (tile.state != TILE_ACTIVE || tile.is_store()) continue;
        for (int r = tile.pass_start; r < tile.rows(); r++) begin
          if (r % 2 != lane) continue;
          for (int h = 0; h < tile.desc.line_count(r); h++)
            if (!tile.sent[r][h] && tile.desc.row_line(r, h) == line) begin
              tlsu_access access = new(tile, r, h, lane);
              tile.sent[r][h] = 1;
              return access;
            end
        end
      end
      return null;
    endfunction

    function void request_port(int lane, bit valid, bit ready, line_t line, bit [8:0] tag,
                               bit [15:0] snoop_valid, bit [671:0] snoop_lines);
      tlsu_access access = request_wait[lane];
      if (access != null) begin
        if (!valid) begin
          fail($sformatf("l1d_req lane %0d dropped valid before the transfer", lane));
          request_wait[lane] = null;
          return;
        end
        if (line != access.line || tag != access.tag)
          fail($sformatf("l1d_req lane %0d changed its payload while waiting", lane));
      end else begin
        if (!valid) return;
        access = pair_request(lane, line);
        if (access == null) begin
          fail($sformatf("l1d_req lane %0d line %h tag %h matches no row of a load tile", lane, line, tag));
          return;
        end
        access.tag = tag;
        access.first_cycle = cycle;
        check_start(access.tile, "l1d_req");
        access.tile.last_request_cycle = cycle;
        foreach (tiles[i]) begin
          tlsu_tile older = tiles[i];
          if (older.id >= access.tile.id) break;
          if (older.is_store() && !older.complete_for_fence() && older.desc.overlaps(access.tile.desc))
            fail($sformatf("load tag %0d requested line %h before the overlapping store tag %0d was acknowledged",
                           access.tile.desc.tag, line, older.desc.tag));
          if (older.is_store() && !older.complete_for_fence() && older.desc.treg == access.tile.desc.treg)
            fail($sformatf("load tag %0d requested line %h before store tag %0d of its tile register completed",
                           access.tile.desc.tag, line, older.desc.tag));
        end
        request_wait[lane] = access;
      end
      if (snoop_hit(access.tile, line, snoop_valid, snoop_lines))
        fail($sformatf("l1d_req lane %0d line %h of tag %0d sent over a store-buffer entry of its set",
                       lane, line, access.tile.desc.tag));
      if (ready) begin
        if (requests.exists(lane * 512 + int'(tag)))
          fail($sformatf("l1d_req lane %0d reused tag %h while it is outstanding", lane, tag));
        access.accept_cycle = cycle;
        requests[lane * 512 + int'(tag)] = access;
        request_wait[lane] = null;
        requests_seen++;
        if (int'(tag[6:1]) > entry_max) entry_max = int'(tag[6:1]);
        if (!access.tile.opened[access.row]) begin
          int part = partition_of(access.row);
          access.tile.opened[access.row] = 1;
          partition_rows[part]++;
          if (partition_rows[part] > rows_in_flight_max) rows_in_flight_max = partition_rows[part];
        end
      end
    endfunction

    function bit request_known(int lane, bit [8:0] tag);
      return requests.exists(lane * 512 + int'(tag));
    endfunction

    // a column write masks the bytes of the row, so a last element cut by the byte count is written in part
    function void expect_row(tlsu_tile tile, int row, tlsu_expect entry);
      tlsu_desc desc = tile.desc;
      int offset = desc.row_offset(row);
      int width = 1 << desc.esize;
      for (int j = 0; j < int'(desc.bytes); j++) begin
        int source = offset + j;
        bit [7:0] value = source < 64 ? tile.line_data[row][0][8*source +: 8] : tile.line_data[row][1][8*(source - 64) +: 8];
        int place = desc.op == OP_TRANSPOSE ? 4 * (j / width) + j % width : j;
        entry.data[8*place +: 8] = value;
        entry.known[place] = 1;
        entry.mask[place] = 1;
      end
    endfunction

    function void line_return(int lane, bit [8:0] tag, bit fault, data_t data);
      tlsu_access access;
      tlsu_tile tile;
      int key = lane * 512 + int'(tag);
      if (!requests.exists(key)) return;
      access = requests[key];
      requests.delete(key);
      lines_counted++;
      tile = access.tile;
      if (access.pass != tile.pass) begin
        fail($sformatf("line of tag %0d row %0d returned after its tile was replayed", tile.desc.tag, access.row));
        return;
      end
      tile.back[access.row][access.half] = 1;
      tile.line_data[access.row][access.half] = data;
      tile.last_back[access.row] = cycle;
      if (tile.row_back(access.row)) partition_rows[partition_of(access.row)]--;
      if (fault) begin
        tile.bad[access.row] = 1;
        if (tile.fault_cycle < 0) tile.fault_cycle = cycle;
      end
      if (tile.row_back(access.row) && !tile.bad[access.row]) begin
        tlsu_expect entry = new(tile, access.row, cycle);
        tile.finished[access.row] = 1;
        expect_row(tile, access.row, entry);
        expects[lane].push_back(entry);
        tile.pending_writes++;
      end
    endfunction

    // returns the latency of the write, or -1 when it matches no expected write
    function int trf_write(int lane, int treg, bit column, int index, int esize, mask_t mask, data_t data);
      int found = -1;
      int latency;
      tlsu_expect entry;
      tlsu_tile tile;
      foreach (expects[lane][i]) begin
        tlsu_expect candidate = expects[lane][i];
        if (int'(candidate.tile.desc.treg) != treg || candidate.row != index) continue;
        if (column != (candidate.tile.desc.op == OP_TRANSPOSE)) continue;
        if (found < 0 || candidate.ready_cycle + RETURN_LATENCY == cycle) found = i;
      end
      if (found < 0) begin
        fail($sformatf("trf_wr lane %0d treg %0d %s %0d matches no finished row", lane, treg,
                       column ? "column" : "row", index));
        regfile.write(treg, column, index, esize, mask, data);
        return -1;
      end
      entry = expects[lane][found];
      expects[lane].delete(found);
      tile = entry.tile;
      latency = cycle - entry.ready_cycle;
      if (latency > latency_max) latency_max = latency;
      if (esize != int'(tile.desc.esize))
        fail($sformatf("trf_wr lane %0d tag %0d row %0d esize %0d, expected %0d", lane, tile.desc.tag, entry.row, esize, tile.desc.esize));
      if (mask != entry.mask)
        fail($sformatf("trf_wr lane %0d tag %0d row %0d mask %h, expected %h", lane, tile.desc.tag, entry.row, mask, entry.mask));
      if ((data & expand_mask(entry.known)) != (entry.data & expand_mask(entry.known)))
        fail($sformatf("trf_wr lane %0d tag %0d row %0d data differs from memory", lane, tile.desc.tag, entry.row));
      regfile.write(treg, column, index, esize, mask, data);
      for (int r = 0; r < 16; r++)
        if (column ? |mask[4*r +: 4] : r == index) begin
          row_writer[treg][r] = tile.id;
          row_writer_tag[treg][r] = tile.desc.tag;
        end
      writes_checked++;
      tile.pending_writes--;
      tile.last_write_cycle = cycle;
      if (entry.pass == tile.pass) tile.ok[entry.row] = 1;
      return latency;
    endfunction

    function void write_deadlines();
      for (int lane = 0; lane < 2; lane++)
        for (int i = expects[lane].size() - 1; i >= 0; i--) begin
          tlsu_expect entry = expects[lane][i];
          if (cycle - entry.ready_cycle > RETURN_LATENCY_LIMIT) begin
            fail($sformatf("trf_wr of tag %0d row %0d missing %0d cycles after its last line",
                           entry.tile.desc.tag, entry.row, cycle - entry.ready_cycle));
            entry.tile.pending_writes--;
            expects[lane].delete(i);
          end
        end
    endfunction

    function void store_expect(tlsu_tile tile, int row, int half, output mask_t enables, output data_t data);
      int offset = tile.desc.row_offset(row);
      int count = int'(tile.desc.bytes);
      data_t source = regfile.rows[tile.desc.treg][row];
      enables = 0;
      data = '0;
      for (int j = 0; j < count; j++) begin
        int place = offset + j;
        if ((place >= 64) != half) continue;
        enables[place % 64] = 1;
        data[8*(place % 64) +: 8] = source[8*j +: 8];
      end
    endfunction

    function tlsu_access pair_store(int lane, line_t line, mask_t enables, data_t data);
      tlsu_access candidate = null;
      foreach (tiles[i]) begin
        tlsu_tile tile = tiles[i];
        if (tile.state != TILE_ACTIVE || !tile.is_store()) continue;
        for (int r = tile.pass_start; r < tile.rows(); r++)
          for (int h = 0; h < tile.desc.line_count(r); h++) begin
            mask_t expect_enables;
            data_t expect_data;
            if (tile.sent[r][h] || tile.desc.row_line(r, h) != line) continue;
            store_expect(tile, r, h, expect_enables, expect_data);
            if (expect_enables != enables) continue;
            if ((data & expand_mask(enables)) == (expect_data & expand_mask(enables))) begin
              tlsu_access access = new(tile, r, h, lane);
              tile.sent[r][h] = 1;
              return access;
            end
            if (candidate == null) candidate = new(tile, r, h, lane);
          end
      end
      if (candidate != null) begin
        mask_t expect_enables;
        data_t expect_data;
        store_expect(candidate.tile, candidate.row, candidate.half, expect_enables, expect_data);
        fail($sformatf("l1d_st lane %0d line %h of tag %0d row %0d carries data other than TRF row",
                       lane, line, candidate.tile.desc.tag, candidate.row));
        if (errors < 3) begin
          $display("  enables  %h", enables);
          $display("  data     %h", data & expand_mask(enables));
          $display("  expected %h", expect_data & expand_mask(enables));
        end
        candidate.tile.sent[candidate.row][candidate.half] = 1;
      end
      return candidate;
    endfunction

    function void store_port(int lane, bit valid, bit ready, line_t line, bit [8:0] tag, mask_t enables, data_t data,
                             bit [15:0] snoop_valid, bit [671:0] snoop_lines);
      tlsu_access access = store_wait[lane];
      if (access != null) begin
        if (!valid) begin
          fail($sformatf("l1d_st lane %0d dropped valid before the transfer", lane));
          store_wait[lane] = null;
          return;
        end
        if (line != access.line || tag != access.tag || enables != access.enables || data != access.data)
          fail($sformatf("l1d_st lane %0d changed its payload while waiting", lane));
      end else begin
        if (!valid) return;
        if (enables == 0) fail($sformatf("l1d_st lane %0d line %h has no byte enable", lane, line));
        access = pair_store(lane, line, enables, data);
        if (access == null) begin
          fail($sformatf("l1d_st lane %0d line %h enables %h matches no row of a store tile", lane, line, enables));
          return;
        end
        access.tag = tag;
        access.enables = enables;
        access.data = data;
        access.first_cycle = cycle;
        check_start(access.tile, "l1d_st");
        claim_reads(access.tile, access.row);
        foreach (tiles[i]) begin
          tlsu_tile older = tiles[i];
          if (older.id >= access.tile.id) break;
          if (!older.complete_for_fence() && older.desc.overlaps(access.tile.desc))
            fail($sformatf("store tag %0d sent line %h before the overlapping tag %0d completed",
                           access.tile.desc.tag, line, older.desc.tag));
          if (!older.is_store() && (older.state == TILE_ACTIVE || older.state == TILE_REPORTED) && !older.all_ok() &&
              older.desc.treg == access.tile.desc.treg)
            fail($sformatf("store tag %0d sent line %h before load tag %0d of its tile register wrote its last row",
                           access.tile.desc.tag, line, older.desc.tag));
        end
        if (access.tile.desc.overlapping() && access.row > 0) begin
          tlsu_tile tile = access.tile;
          int previous = access.row - 1;
          if (previous >= tile.pass_start && !(tile.row_back(previous) && tile.last_back[previous] < cycle))
            fail($sformatf("overlapping store tag %0d sent row %0d before row %0d was acknowledged",
                           tile.desc.tag, access.row, previous));
        end
        store_wait[lane] = access;
      end
      if (snoop_hit(access.tile, line, snoop_valid, snoop_lines))
        fail($sformatf("l1d_st lane %0d line %h of tag %0d sent over a store-buffer entry of its set",
                       lane, line, access.tile.desc.tag));
      if (ready) begin
        if (stores.exists(lane * 512 + int'(tag)))
          fail($sformatf("l1d_st lane %0d reused tag %h while it is outstanding", lane, tag));
        access.accept_cycle = cycle;
        stores[lane * 512 + int'(tag)] = access;
        store_wait[lane] = null;
        stores_seen++;
      end
    endfunction

    // memory is written by L1D before the acknowledgement is sampled
    function void store_ack(int lane, bit [8:0] tag, bit fault);
      tlsu_access access;
      tlsu_tile tile;
      int key = lane * 512 + int'(tag);
      if (!stores.exists(key)) return;
      access = stores[key];
      stores.delete(key);
      lines_counted++;
      tile = access.tile;
      tile.back[access.row][access.half] = 1;
      tile.last_back[access.row] = cycle;
      if (fault) begin
        tile.bad[access.row] = 1;
        if (tile.fault_cycle < 0) tile.fault_cycle = cycle;
      end
      if (tile.row_back(access.row) && !tile.bad[access.row]) begin
        tlsu_desc desc = tile.desc;
        bit [47:0] address = desc.row_address(access.row);
        tile.finished[access.row] = 1;
        tile.ok[access.row] = 1;
        for (int j = 0; j < int'(desc.bytes); j++)
          if (memory.read_byte(address + 48'(j)) != regfile.rows[desc.treg][access.row][8*j +: 8]) begin
            fail($sformatf("memory after store tag %0d row %0d differs at byte %0d", desc.tag, access.row, j));
            break;
          end
      end
    endfunction

    function bit store_known(int lane, bit [8:0] tag);
      return stores.exists(lane * 512 + int'(tag));
    endfunction

    // stores of one tile register read it in either order, so reads booked on another such store move to the one whose line leaves
    function void claim_reads(tlsu_tile tile, int row);
      if (tile.slices_read[row] >= 4) return;
      foreach (tiles[i]) begin
        tlsu_tile other = tiles[i];
        if (other == tile || !other.is_store() || other.desc.treg != tile.desc.treg) continue;
        if (row < other.pass_start || row >= other.rows() || other.sent[row][0] || other.sent[row][1]) continue;
        if (other.slices_read[row] == 4) begin
          other.slices_read[row] = tile.slices_read[row];
          tile.slices_read[row] = 4;
          return;
        end
      end
      fail($sformatf("l1d_st line of tag %0d row %0d left before its TRF reads", tile.desc.tag, row));
    endfunction

    // a read is booked on the oldest store of the tile register that has not read the row in full
    function void trf_read(int lane, int treg, int row);
      tlsu_tile reader = null;
      if (lane != 4 * (row % 2) + (row / 2) % 4)
        fail($sformatf("trf_rd lane %0d reads row %0d of another partition", lane, row));
      foreach (tiles[i]) begin
        tlsu_tile tile = tiles[i];
        if (tile.is_store() && tile.state == TILE_ACTIVE && int'(tile.desc.treg) == treg && row >= tile.pass_start &&
            row < tile.rows() && tile.slices_read[row] < 4) begin
          reader = tile;
          break;
        end
      end
      if (reader == null) begin
        fail($sformatf("trf_rd lane %0d treg %0d row %0d serves no store tile", lane, treg, row));
        return;
      end
      reader.slices_read[row]++;
      if (!reader.pass_started) check_start(reader, "trf_rd");
      if (row_writer[treg][row] > reader.id)
        fail($sformatf("store tag %0d read TRF row %0d of treg %0d after the younger tag %0d wrote it",
                       reader.desc.tag, row, treg, row_writer_tag[treg][row]));
      foreach (tiles[i]) begin
        tlsu_tile older = tiles[i];
        if (older.id >= reader.id) break;
        if (int'(older.desc.treg) == treg && older.write_pending(row))
          fail($sformatf("store tag %0d read TRF row %0d of treg %0d before the older tag %0d wrote it",
                         reader.desc.tag, row, treg, older.desc.tag));
      end
    endfunction

    function void done(bit [5:0] tag, int status);
      tlsu_tile tile = find_tag(tag);
      int expected;
      if (tile == null) begin
        fail($sformatf("completion of tag %0d, which is not in flight", tag));
        return;
      end
      case (tile.state)
        TILE_ERROR: expected = STATUS_ERROR;
        TILE_CANCELLED: expected = STATUS_CANCELLED;
        default: expected = STATUS_DONE;
      endcase
      if (status != expected)
        fail($sformatf("completion of tag %0d has status %0d, expected %0d (%s)", tag, status, expected, tile.desc.image()));
      else if (expected == STATUS_DONE) begin
        if (tile.state != TILE_ACTIVE || !tile.all_ok() || tile.outstanding())
          fail($sformatf("completion of tag %0d before every row finished (%s)", tag, tile.desc.image()));
        if (tile.pending_writes > 0)
          fail($sformatf("completion of tag %0d before its last TRF write", tag));
      end
      if (status == STATUS_DONE) tiles_done++;
      if (status < 3) completions[status]++;
      tiles.delete(index_of(tile));
    endfunction

    function int index_of(tlsu_tile tile);
      foreach (tiles[i])
        if (tiles[i] == tile) return i;
      return -1;
    endfunction

    function void fault(bit [5:0] tag, int row, bit store);
      tlsu_tile tile = find_tag(tag);
      tlsu_tile waiting = reported_tile();
      int lowest;
      fault_reports++;
      if (tile == null) begin
        fail($sformatf("fault report of tag %0d, which is not in flight", tag));
        return;
      end
      if (waiting != null)
        fail($sformatf("fault of tag %0d reported while tag %0d is unanswered", tag, waiting.desc.tag));
      lowest = tile.lowest_bad();
      if (tile.state != TILE_ACTIVE || lowest < 0) begin
        fail($sformatf("fault report of tag %0d row %0d, which has no faulted row", tag, row));
        return;
      end
      if (tile.outstanding())
        fail($sformatf("fault of tag %0d reported before every sent row finished", tag));
      if (row != lowest) fail($sformatf("fault of tag %0d reports row %0d, lowest faulting row is %0d", tag, row, lowest));
      if (store != tile.is_store()) fail($sformatf("fault of tag %0d reports store %0d", tag, store));
      for (int r = tile.pass_start; r < lowest; r++)
        if (!tile.finished[r]) fail($sformatf("fault of tag %0d reported while row %0d below it is unfinished", tag, r));
      foreach (tiles[i]) begin
        tlsu_tile older = tiles[i];
        if (older.id >= tile.id) break;
        if (older.state == TILE_ACTIVE && older.fault_cycle >= 0 && older.fault_cycle <= cycle - FAULT_ORDER_SLACK)
          fail($sformatf("fault of tag %0d reported ahead of older faulted tag %0d", tag, older.desc.tag));
      end
      tile.state = TILE_REPORTED;
      tile.report_row = lowest;
      tile.report_cycle = cycle;
      fault_info_valid = 1;
      fault_info_tag = tag;
      fault_info_row = 4'(lowest);
      fault_info_store = tile.is_store();
    endfunction

    function void replay(bit cancel, bit [15:0] snoop);
      tlsu_tile tile = reported_tile();
      if (tile == null) begin
        fail("replay command accepted with no fault reported");
        return;
      end
      if (cancel) begin
        tile.state = TILE_CANCELLED;
        return;
      end
      tile.start_pass(tile.report_row, snoop, cycle);

      // younger tiles not yet started, or whose replay is not yet sent, take the set again too
      foreach (tiles[i]) begin
        tlsu_tile younger = tiles[i];
        if (younger.id <= tile.id || younger.state != TILE_ACTIVE) continue;
        if (!younger.started || (younger.pass > 0 && !younger.pass_started)) younger.snoop_set = snoop;
      end
    endfunction

    function bit replay_expected(bit strict);
      tlsu_tile tile = reported_tile();
      if (tile == null) return 0;
      return strict ? tile.report_cycle < cycle : tile.report_cycle <= cycle;
    endfunction

    function int lines_of(tlsu_desc desc);
      int count = 0;
      if (desc.is_error()) return 0;
      for (int r = 0; r < int'(desc.rows); r++) count += desc.line_count(r);
      return count;
    endfunction
  endclass

endpackage
