package tlsu_bench_pkg;
  import tlsu_model_pkg::*;

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic tlsu_desc make_desc(int op, bit [47:0] base, int stride, int rows, int bytes, int esize, int treg);
    tlsu_desc desc = new();
    desc.op = 2'(op);
    desc.base = base;
    desc.stride = 32'(stride);
    desc.rows = 5'(rows);
    desc.bytes = 7'(bytes);
    desc.esize = 2'(esize);
    desc.treg = 3'(treg);
    return desc;
  endfunction

  // descriptors waiting for the core port, and the tags they hold
  class tlsu_core_queue;
    tlsu_desc waiting[$];
    tlsu_desc presented;
    bit presenting;
    bit reserved[64];

    function new();
      presented = null;
      presenting = 0;
      for (int i = 0; i < 64; i++) reserved[i] = 0;
    endfunction

    function int free_tag();
      int start = $urandom_range(63, 0);
      for (int i = 0; i < 64; i++)
        if (!reserved[(start + i) % 64]) return (start + i) % 64;
      return -1;
    endfunction

    function void reserve(tlsu_desc desc, int tag, bit first);
      desc.tag = 6'(tag);
      reserved[tag] = 1;
      if (first) waiting.push_front(desc);
      else waiting.push_back(desc);
    endfunction

    // the engine orders a load and a store of one tile register, and the core keeps two loads of one apart
    bit orders_store_after_load = 1;
    bit orders_load_after_store = 1;

    function bit clash(tlsu_desc desc, int treg, bit store);
      if (desc.is_error() || int'(desc.treg) != treg) return 0;
      if (store) return desc.op != OP_STORE && !orders_store_after_load;
      return desc.op != OP_STORE || !orders_load_after_store;
    endfunction

    function bit treg_busy(int treg, bit store, tlsu_model model);
      foreach (waiting[i])
        if (clash(waiting[i], treg, store)) return 1;
      if (presenting && clash(presented, treg, store)) return 1;
      foreach (model.tiles[i])
        if (clash(model.tiles[i].desc, treg, store)) return 1;
      return 0;
    endfunction

    function int free_treg(tlsu_model model, bit store = 0);
      int start = $urandom_range(7, 0);
      for (int i = 0; i < 8; i++)
        if (!treg_busy((start + i) % 8, store, model)) return (start + i) % 8;
      return -1;
    endfunction

    function bit holds(tlsu_desc desc);
      if (presenting && presented == desc) return 1;
      foreach (waiting[i])
        if (waiting[i] == desc) return 1;
      return 0;
    endfunction

    function bit empty();
      return waiting.size() == 0 && !presenting;
    endfunction
  endclass

  class tlsu_generator;
    bit [47:0] region;

    function new(bit [47:0] base);
      region = base;
    endfunction

    function int rows();
      case ($urandom_range(5, 0))
        0: return 1;
        1: return $urandom_range(3, 2);
        2, 3: return 16;
        default: return $urandom_range(16, 1);
      endcase
    endfunction

    // a few tiles wrap past the top of the 48-bit space
    function bit [47:0] base(bit aligned);
      bit [47:0] address = region + 48'($urandom_range(16383, 0));
      if (chance(3)) address = 48'hffff_ffff_ffff - 48'($urandom_range(2047, 0));
      if (aligned) address[5:0] = 0;
      return address;
    endfunction

    function int stride(int bytes);
      case ($urandom_range(10, 0))
        0: return 64;
        1: return 128;
        2: return -64;
        3: return bytes;
        4: return -bytes - int'($urandom_range(64, 0));
        5: return int'($urandom_range(512, 0));
        6: return -int'($urandom_range(512, 0));
        7: return 4096 * int'($urandom_range(4, 1));
        8: return 0;
        9: return 32;
        default: return 64 * int'($urandom_range(8, 1)) + int'($urandom_range(63, 0));
      endcase
    endfunction

    function tlsu_desc load(bit transpose, int treg);
      int esize = $urandom_range(2, 0);
      int limit = transpose ? 16 << esize : 64;
      int bytes = chance(40) ? limit : $urandom_range(limit, 1);
      return make_desc(transpose ? OP_TRANSPOSE : OP_LOAD, base(chance(25)), stride(bytes), rows(), bytes, esize, treg);
    endfunction

    function tlsu_desc store(int treg);
      int bytes = chance(40) ? 64 : $urandom_range(64, 1);
      return make_desc(OP_STORE, base(chance(25)), stride(bytes), rows(), bytes, $urandom_range(2, 0), treg);
    endfunction

    // kind 0 to 6 picks the rule, any other value a random one
    function tlsu_desc error(int kind);
      tlsu_desc desc = make_desc($urandom_range(2, 0), base(0), 64, 4, 16, 0, $urandom_range(7, 0));
      if (kind < 0 || kind > 10) kind = $urandom_range(7, 0);
      case (kind)
        0: desc.op = 3;
        1: desc.esize = 3;
        2: desc.rows = 0;
        3: desc.rows = 5'($urandom_range(31, 17));
        4: desc.bytes = 0;
        5: desc.bytes = 7'($urandom_range(127, 65));
        6: begin
          desc.op = OP_STORE;
          desc.esize = 3;
        end
        default: begin
          desc.op = OP_TRANSPOSE;
          desc.esize = 2'($urandom_range(2, 0));
          desc.bytes = 7'((16 << desc.esize) + $urandom_range(64 - (16 << desc.esize), 1));
          if (desc.esize == 2) desc.bytes = 7'($urandom_range(127, 65));
        end
      endcase
      return desc;
    endfunction

    // one line of one row, for faults and store-buffer entries
    function line_t some_line(tlsu_desc desc);
      int row = $urandom_range(int'(desc.rows) - 1, 0);
      return desc.row_line(row, $urandom_range(desc.line_count(row) - 1, 0));
    endfunction
  endclass

  function automatic bit rows_equal(tlsu_regfile regfile, int first, int second, int rows, int bytes);
    for (int r = 0; r < rows; r++)
      for (int j = 0; j < bytes; j++)
        if (regfile.rows[first][r][8*j +: 8] != regfile.rows[second][r][8*j +: 8]) return 0;
    return 1;
  endfunction

  function automatic bit row_in_memory(tlsu_model model, int treg, int row, tlsu_desc desc, int memory_row);
    bit [47:0] address = desc.row_address(memory_row);
    for (int j = 0; j < int'(desc.bytes); j++)
      if (model.regfile.rows[treg][row][8*j +: 8] != model.memory.read_byte(address + 48'(j))) return 0;
    return 1;
  endfunction

endpackage
