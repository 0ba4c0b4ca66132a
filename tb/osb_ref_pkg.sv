package osb_ref_pkg;

  // OPCODES
  localparam int OP_STAGE       = 1;
  localparam int OP_WRITEBACK   = 2;
  localparam int OP_RELEASE     = 3;
  localparam int OP_RELEASE_ALL = 4;

  // FORMATS ON THE ARRAY PORT
  localparam int FMT_BF16 = 0;
  localparam int FMT_E4M3 = 1;
  localparam int FMT_E5M2 = 2;
  localparam int FMT_FP32 = 3;

  // STATUS BITS
  localparam int ST_MISSING_SOURCE    = 0;
  localparam int ST_ACC_DROPPED       = 1;
  localparam int ST_BAD_OPCODE        = 2;
  localparam int ST_WRITEBACK_MISSING = 3;
  localparam int ST_TABLE_FULL        = 4;
  localparam int ST_HOLD_LIMIT        = 5;
  localparam int ST_FILL_SHORT        = 6;

  // REGISTERS
  localparam int REG_STATUS     = 0;
  localparam int REG_CONTROL    = 1;
  localparam int REG_STAGES     = 2;
  localparam int REG_FILLS      = 3;
  localparam int REG_WRITEBACKS = 4;
  localparam int REG_OCCUPANCY  = 5;

  // RING PACKETS
  localparam int KIND_READ     = 0;
  localparam int KIND_WRITE    = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_RESERVED = 3;
  localparam int RS_OK          = 0;
  localparam int RS_BUSY        = 1;
  localparam int RS_CORE_RESET  = 2;
  localparam int RS_BAD_ADDRESS = 3;

  localparam int ENTRIES    = 32;
  localparam int HOLD_BOUND = 28;
  localparam int BANKS      = 8;

  typedef struct packed {
    logic [11:0] tag;
    logic        reuse;
    logic        transpose;
    logic        fill;
  } source_t;

  function automatic logic [49:0] ring_packet(input logic [9:0] node, input int kind, input int status,
                                              input logic [3:0] address, input logic [31:0] data);
    ring_packet = {node, kind[1:0], status[1:0], address, data};
  endfunction

  // FP32 TO BF16
  // Adding 0x7fff plus the kept LSB rounds to nearest even on the bit pattern. It carries a subnormal into the
  // smallest normal and the largest finite value into infinity, which is what the port asks for.
  function automatic logic [15:0] bf16_round(input logic [31:0] value);
    logic [31:0] biased;
    if (value[30:23] == 8'hff && value[22:0] != 0)
      return 16'h7fc0;
    if (value[30:23] == 8'hff)
      return value[31:16];
    biased = value + 32'h0000_7fff + {31'd0, value[16]};
    return biased[31:16];
  endfunction

  function automatic logic [511:0] byte_mask(input logic [63:0] enable);
    logic [511:0] mask;
    for (int k = 0; k < 64; k++)
      mask[8*k +: 8] = {8{enable[k]}};
    return mask;
  endfunction

  // RANDOM NUMBERS
  // A generator of its own keeps every run repeatable in any simulator, whatever the seed of $urandom.
  class osb_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'd2685821657736338717;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit <= 1)
        return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // Calls are made one per statement, so that every simulator draws the same numbers in the same order.
    function logic [63:0] word64();
      logic [31:0] high;
      logic [31:0] low;
      high = next();
      low = next();
      return {high, low};
    endfunction

    function logic [511:0] wide();
      logic [511:0] value;
      for (int k = 0; k < 16; k++)
        value[32*k +: 32] = next();
      return value;
    endfunction

    // FP32 results with the rounding corners mixed in
    function logic [31:0] result(int corner_percent);
      logic [31:0] corners [28];
      corners = '{32'h7fc0_0000, 32'h7f80_0001, 32'hffc1_2345, 32'h7fff_ffff,
                  32'h7f80_0000, 32'hff80_0000, 32'h7f7f_ffff, 32'hff7f_ffff,
                  32'h7f7f_8000, 32'h7f7e_8000, 32'h0000_0001, 32'h0000_8000,
                  32'h0001_8000, 32'h007f_ffff, 32'h0040_0000, 32'h8000_8001,
                  32'h3f80_8000, 32'h3f81_8000, 32'h3f80_ffff, 32'h3f80_7fff,
                  32'h0000_0000, 32'h8000_0000, 32'h3f80_0000, 32'hbf80_0000,
                  32'h477f_e000, 32'h4eff_ffff, 32'h807f_8000, 32'hc07f_8001};
      if (chance(corner_percent))
        return corners[below(28)];
      if (chance(20))
        return {next() & 32'hffff_0000} | (chance(50) ? 32'h0000_8000 : 32'h0000_0000);
      return next();
    endfunction
  endclass

  // A COPY OF A FRAGMENT OR TILE
  class osb_copy;
    int          serial;
    logic [11:0] tag;
    bit          is_tile;
    bit          tile_bf16;
    logic [511:0] row_data [4];
    bit   [3:0]  row_known;
    int          beats_in;
    bit          held;
    bit          newest;
    bit          consumed;
    int          entry;
    int          reads_pending;

    function new(int serial_number, logic [11:0] tag_value, bit tile, bit bf16);
      serial = serial_number;
      tag = tag_value;
      is_tile = tile;
      tile_bf16 = bf16;
      foreach (row_data[r])
        row_data[r] = '0;
      row_known = tile ? 4'hf : 4'h0;
      beats_in = 0;
      held = 0;
      newest = 0;
      consumed = 0;
      entry = -1;
      reads_pending = 0;
    endfunction

    // Result n of beat b is stored as the port's data layout says for the tile format.
    function void store_beat(int beat, logic [255:0] data);
      for (int m = 0; m < 8; m++) begin
        int n;
        n = 8 * beat + m;
        if (tile_bf16)
          row_data[n / 32][16*(n % 32) +: 16] = bf16_round(data[32*m +: 32]);
        else
          row_data[n / 16][32*(n % 16) +: 32] = data[32*m +: 32];
      end
      beats_in++;
    endfunction

    function bit tile_complete();
      return !is_tile || beats_in == 8;
    endfunction

    function int rows();
      return (is_tile && tile_bf16) ? 2 : 4;
    endfunction

    function string name();
      return $sformatf("%s#%0d tag %03h", is_tile ? (tile_bf16 ? "bf16-tile" : "fp32-tile") : "fragment", serial, tag);
    endfunction

    function string state();
      return $sformatf("%s (held %0d, newest %0d, %0d reads pending, %0d result beats)", name(), held, newest,
                       reads_pending, beats_in);
    endfunction
  endclass

  // READS
  // A missing copy reads as zeros. Rows 2 and 3 of a BF16 tile read as zero. Fill rows that were never sent
  // hold undefined data, so their bits carry no care.
  function automatic void copy_rows(osb_copy copy, output logic [511:0] data [4], output logic [511:0] care [4]);
    for (int r = 0; r < 4; r++) begin
      data[r] = '0;
      care[r] = '1;
      if (copy != null) begin
        if (copy.is_tile && copy.tile_bf16 && r >= 2)
          data[r] = '0;
        else
          data[r] = copy.row_data[r];
        if (!copy.is_tile && !copy.row_known[r])
          care[r] = '0;
      end
    end
  endfunction

  function automatic bit fp32_tile(osb_copy copy);
    if (copy == null)
      return 0;
    return copy.is_tile && !copy.tile_bf16;
  endfunction

  function automatic void read_beat(osb_copy copy, bit transpose, int beat, output logic [511:0] data,
                                    output logic [511:0] care);
    logic [511:0] rows [4];
    logic [511:0] rows_care [4];
    copy_rows(copy, rows, rows_care);
    data = '0;
    care = '0;
    if (!transpose) begin
      data = rows[beat];
      care = rows_care[beat];
    end else if (fp32_tile(copy)) begin
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++) begin
          data[32*(4*c + r) +: 32] = rows[r][32*(4*beat + c) +: 32];
          care[32*(4*c + r) +: 32] = rows_care[r][32*(4*beat + c) +: 32];
        end
    end else begin
      for (int c = 0; c < 8; c++)
        for (int r = 0; r < 4; r++) begin
          data[16*(4*c + r) +: 16] = rows[r][16*(8*beat + c) +: 16];
          care[16*(4*c + r) +: 16] = rows_care[r][16*(8*beat + c) +: 16];
        end
    end
  endfunction

  // Word w of row r of a slot sits in bank (w + 2r) mod 8. A beat reads the banks of its words that are not
  // zero, and a missing source reads none.
  function automatic logic [BANKS-1:0] beat_banks(osb_copy copy, bit transpose, int beat);
    logic [BANKS-1:0] banks;
    banks = '0;
    if (copy == null)
      return banks;
    for (int r = 0; r < 4; r++)
      if (!(copy.is_tile && copy.tile_bf16 && r >= 2)) begin
        if (!transpose && r == beat)
          banks = '1;
        else if (transpose)
          for (int c = 0; c < 2; c++)
            banks[(2 * beat + c + 2 * r) % BANKS] = 1'b1;
      end
    return banks;
  endfunction

  // FILLS
  class osb_fill;
    int          serial;
    logic [11:0] tag;
    int          op_serial;
    logic [1:0]  beat_row [$];
    logic [511:0] beat_data [$];
    logic [63:0] beat_enable [$];
    osb_copy     copy;
    bit          dropped;
    bit          started;

    function new(int serial_number, logic [11:0] tag_value, int consumer);
      serial = serial_number;
      tag = tag_value;
      op_serial = consumer;
      dropped = 0;
      started = 0;
      copy = new(serial_number, tag_value, 0, 0);
    endfunction

    function void add_beat(logic [1:0] row, logic [511:0] data, logic [63:0] enable);
      beat_row.push_back(row);
      beat_data.push_back(data);
      beat_enable.push_back(enable);
    endfunction

    // The first beat to a row writes every byte, disabled ones as zero; later beats write their enabled bytes.
    function void finish();
      copy.row_known = 4'h0;
      foreach (beat_row[k]) begin
        logic [511:0] mask;
        mask = byte_mask(beat_enable[k]);
        if (!copy.row_known[beat_row[k]])
          copy.row_data[beat_row[k]] = beat_data[k] & mask;
        else
          copy.row_data[beat_row[k]] = (copy.row_data[beat_row[k]] & ~mask) | (beat_data[k] & mask);
        copy.row_known[beat_row[k]] = 1'b1;
      end
    endfunction

    function int beats();
      return beat_row.size();
    endfunction
  endclass

  // OPERATIONS
  class osb_op;
    int          serial;
    logic [63:0] word;
    int          gap;

    function new(int serial_number, logic [63:0] value, int idle_before);
      serial = serial_number;
      word = value;
      gap = idle_before;
    endfunction

    function int opcode();
      logic [2:0] code;
      code = word[63:61];
      return int'(code);
    endfunction
  endclass

  function automatic logic [63:0] stage_word(input int in_format, input bit d_bf16, input logic [11:0] d_tag,
                                             input source_t a, input source_t b, input bit c_valid,
                                             input source_t c);
    return {3'(OP_STAGE), 2'(in_format), c_valid, d_bf16, d_tag, 15'(c), 15'(b), 15'(a)};
  endfunction

  function automatic source_t src(logic [11:0] tag, bit reuse, bit transpose, bit fill);
    source_t s;
    s.tag = tag;
    s.reuse = reuse;
    s.transpose = transpose;
    s.fill = fill;
    return s;
  endfunction

  // EXPECTED ARRAY AND WRITEBACK TRAFFIC
  class osb_stage_exp;
    int          serial;
    int          operands;
    osb_copy     source_copy [3];
    bit          source_transpose [3];
    int          source_format [3];
    osb_copy     dest;
    osb_copy     held_tiles [$];
    osb_copy     superseded [$];
    longint      accept_cycle;
    bit          latency_probe;
    int          beats_seen;
    int          dest_seen;

    function new();
      foreach (source_copy[i]) begin
        source_copy[i] = null;
        source_transpose[i] = 0;
        source_format[i] = -1;
      end
      dest = null;
      latency_probe = 0;
      beats_seen = 0;
      dest_seen = -1;
      operands = 2;
    endfunction
  endclass

  class osb_wb_exp;
    int          serial;
    osb_copy     tile;
    int          beats_seen;
    longint      accept_cycle;

    function new(int serial_number, osb_copy copy);
      serial = serial_number;
      tile = copy;
      beats_seen = 0;
      accept_cycle = 0;
    endfunction
  endclass

  class osb_accept;
    int           opcode;
    bit           dropped;
    osb_stage_exp stage;
    osb_wb_exp    writeback;

    function new();
      opcode = 0;
      dropped = 0;
      stage = null;
      writeback = null;
    endfunction
  endclass

  // ACCUMULATOR RESULTS OWED BY THE ARRAY
  class osb_acc_job;
    osb_copy tile;
    int      entry;
    longint  ready_cycle;
    int      next_beat;

    function new(osb_copy copy, int dest, longint ready);
      tile = copy;
      entry = dest;
      ready_cycle = ready;
      next_beat = 0;
    endfunction
  endclass

  // RESIDENCY MODEL
  // Operations are taken in program order, so every binding is decided when the decoded operation is accepted.
  // The entry table beside it follows the allocation policy and is exact only while the bench keeps the block
  // quiet between steps; alloc_exact says so.
  class osb_model;
    osb_copy     newest [int];
    osb_fill     pending_fills [$];
    osb_copy     superseded [$];
    osb_copy     entry_copy [ENTRIES];
    int          victim;
    bit          alloc_exact;
    logic [6:0]  status;
    int unsigned stages;
    int unsigned fills;
    int unsigned writebacks;
    int          serial;
    string       last_note;

    function new();
      reset();
    endfunction

    function void reset();
      newest.delete();
      pending_fills.delete();
      superseded.delete();
      foreach (entry_copy[e])
        entry_copy[e] = null;
      victim = 0;
      alloc_exact = 1;
      status = '0;
      stages = 0;
      fills = 0;
      writebacks = 0;
      serial = 1000;
      last_note = "";
    endfunction

    function int next_serial();
      serial++;
      return serial;
    endfunction

    function int held_count();
      int count;
      count = 0;
      foreach (newest[t])
        if (newest[t].held)
          count++;
      return count;
    endfunction

    function int unconsumed_fills();
      int count;
      count = 0;
      foreach (pending_fills[k])
        if (pending_fills[k].started && !pending_fills[k].dropped)
          count++;
      return count;
    endfunction

    function int entries_used();
      int count;
      count = 0;
      foreach (entry_copy[e])
        if (entry_copy[e] != null)
          count++;
      return count;
    endfunction

    function void add_fill(osb_fill fill);
      pending_fills.push_back(fill);
    endfunction

    // ENTRY TABLE
    function void free_entry(osb_copy copy);
      if (copy.entry >= 0 && entry_copy[copy.entry] == copy)
        entry_copy[copy.entry] = null;
    endfunction

    function bit replaceable(osb_copy copy);
      if (copy == null)
        return 0;
      if (copy.held || !copy.newest || copy.reads_pending > 0)
        return 0;
      if (copy.is_tile)
        return copy.tile_complete();
      return copy.consumed;
    endfunction

    function int allocatable();
      int count;
      count = 0;
      foreach (entry_copy[e])
        if (entry_copy[e] == null || replaceable(entry_copy[e]))
          count++;
      return count;
    endfunction

    function void evict(osb_copy old);
      old.newest = 0;
      if (newest.exists(int'(old.tag)) && newest[int'(old.tag)] == old)
        newest.delete(int'(old.tag));
    endfunction

    // Lowest FREE entry, else the first replaceable one at or after the victim pointer. A fill's entry is never
    // seen, so the table stops being exact when the pointer had a choice to make.
    function int allocate(osb_copy copy);
      int candidates;
      for (int e = 0; e < ENTRIES; e++)
        if (entry_copy[e] == null) begin
          entry_copy[e] = copy;
          copy.entry = e;
          return e;
        end
      candidates = 0;
      foreach (entry_copy[e])
        if (replaceable(entry_copy[e]))
          candidates++;
      if (candidates != 1)
        alloc_exact = 0;
      for (int k = 0; k < ENTRIES; k++) begin
        int e;
        e = (victim + k) % ENTRIES;
        if (replaceable(entry_copy[e])) begin
          evict(entry_copy[e]);
          entry_copy[e] = copy;
          copy.entry = e;
          victim = (e + 1) % ENTRIES;
          return e;
        end
      end
      return -1;
    endfunction

    // A stage's own supersessions free their entries only after its D has been placed.
    function void supersede(logic [11:0] tag);
      if (newest.exists(int'(tag))) begin
        osb_copy old;
        old = newest[int'(tag)];
        old.newest = 0;
        old.held = 0;
        newest.delete(int'(tag));
        superseded.push_back(old);
      end
    endfunction

    // A superseded copy leaves the table once its reads are done.
    function void read_done(osb_copy copy);
      if (copy == null)
        return;
      if (copy.reads_pending > 0)
        copy.reads_pending--;
      if (!copy.newest && copy.reads_pending == 0)
        free_entry(copy);
    endfunction

    function osb_fill take_fill(logic [11:0] tag);
      foreach (pending_fills[k])
        if (pending_fills[k].tag == tag && !pending_fills[k].dropped) begin
          osb_fill fill;
          fill = pending_fills[k];
          pending_fills.delete(k);
          return fill;
        end
      return null;
    endfunction

    // FILL PORT EVENTS
    // A fill that finds fewer than two entries not held is taken and dropped.
    function void fill_started(osb_fill fill);
      fill.started = 1;
      if (ENTRIES - held_count() < 2) begin
        fill.dropped = 1;
        status[ST_TABLE_FULL] = 1;
        return;
      end
      fills++;
      if (allocatable() <= 1)
        alloc_exact = 0;
      void'(allocate(fill.copy));
    endfunction

    function void fill_ended(osb_fill fill);
      if (fill.copy.row_known != 4'hf)
        status[ST_FILL_SHORT] = 1;
    endfunction

    // HOLDS AN OPERATION WOULD ADD
    // Copies that the operation would hold and that are not held now, without changing the model. A STAGE's D is
    // returned as the count, because its copy does not exist yet.
    function osb_fill pending_fill(logic [11:0] tag);
      foreach (pending_fills[k])
        if (pending_fills[k].tag == tag && !pending_fills[k].dropped)
          return pending_fills[k];
      return null;
    endfunction

    function int added_holds(logic [63:0] word, ref osb_copy added [$], output int ended);
      logic [1:0]  format_field;
      logic [11:0] d_tag;
      source_t     source [3];
      bit          present [3];
      added.delete();
      ended = 0;
      case (int'(word[63:61]))
        OP_STAGE: begin
          format_field = word[60:59];
          if (format_field == 2'd3)
            return 0;
          d_tag = word[56:45];
          if (newest.exists(int'(d_tag)))
            ended += newest[int'(d_tag)].held;
          source[0] = word[14:0];
          source[1] = word[29:15];
          source[2] = word[44:30];
          present[0] = 1;
          present[1] = 1;
          present[2] = word[58];
          for (int i = 0; i < 3; i++) begin
            bit first;
            bit fill_any;
            bit reuse_any;
            osb_copy bound;
            osb_fill fill;
            if (!present[i])
              continue;
            first = 1;
            for (int j = 0; j < i; j++)
              if (present[j] && source[j].tag == source[i].tag)
                first = 0;
            if (!first || source[i].tag == d_tag)
              continue;
            fill_any = 0;
            reuse_any = 0;
            for (int j = i; j < 3; j++)
              if (present[j] && source[j].tag == source[i].tag) begin
                fill_any |= source[j].fill;
                reuse_any |= source[j].reuse;
              end
            bound = null;
            if (fill_any) begin
              fill = pending_fill(source[i].tag);
              if (fill != null)
                bound = fill.copy;
              if (newest.exists(int'(source[i].tag)))
                ended += newest[int'(source[i].tag)].held;
            end else if (newest.exists(int'(source[i].tag))) begin
              bound = newest[int'(source[i].tag)];
              if (!reuse_any)
                ended += bound.held;
            end
            // Nested, because the simulator does not stop a && before a null handle.
            if (bound != null)
              if (reuse_any && !bound.held)
                added.push_back(bound);
          end
          return 1;
        end
        OP_WRITEBACK: begin
          d_tag = word[11:0];
          if (word[60] && newest.exists(int'(d_tag)))
            if (!newest[int'(d_tag)].held)
              added.push_back(newest[int'(d_tag)]);
          if (!word[60] && newest.exists(int'(d_tag)))
            ended += newest[int'(d_tag)].held;
          return 0;
        end
        OP_RELEASE: begin
          d_tag = word[11:0];
          if (newest.exists(int'(d_tag)))
            ended += newest[int'(d_tag)].held;
          return 0;
        end
        OP_RELEASE_ALL: begin
          ended = held_count();
          return 0;
        end
        default:
          return 0;
      endcase
    endfunction

    // DECODED OPERATIONS
    function osb_accept accept(osb_op op, longint cycle);
      osb_accept result;
      logic [63:0] word;
      logic [11:0] tag;
      int          key;
      result = new();
      word = op.word;
      tag = word[11:0];
      key = int'(tag);
      result.opcode = op.opcode();
      case (op.opcode())
        OP_STAGE:
          accept_stage(op, cycle, result);
        OP_WRITEBACK: begin
          osb_copy copy;
          writebacks++;
          // The newest copy is a tile or a consumed fragment, which is sent as its four rows.
          copy = newest.exists(key) ? newest[key] : null;
          if (copy == null) begin
            status[ST_WRITEBACK_MISSING] = 1;
            result.dropped = 1;
          end else begin
            result.writeback = new(op.serial, copy);
            copy.held = word[60];
            copy.reads_pending++;
          end
        end
        OP_RELEASE: begin
          if (newest.exists(key))
            newest[key].held = 0;
        end
        OP_RELEASE_ALL: begin
          foreach (newest[t])
            newest[t].held = 0;
        end
        default: begin
          status[ST_BAD_OPCODE] = 1;
          result.dropped = 1;
        end
      endcase
      return result;
    endfunction

    function void accept_stage(osb_op op, longint cycle, osb_accept result);
      logic [63:0] word;
      source_t     source [3];
      bit          present [3];
      osb_copy     bound [3];
      bit          reuse_any [3];
      int          in_format;
      logic [1:0]  format_field;
      logic [11:0] d_tag;
      bit          d_bf16;
      osb_stage_exp stage;
      osb_copy     dest;

      word = op.word;
      format_field = word[60:59];
      in_format = int'(format_field);
      d_tag = word[56:45];
      d_bf16 = word[57];
      if (in_format == 3) begin
        status[ST_BAD_OPCODE] = 1;
        result.dropped = 1;
        return;
      end
      if (held_count() >= ENTRIES) begin
        status[ST_TABLE_FULL] = 1;
        result.dropped = 1;
        return;
      end

      source[0] = word[14:0];
      source[1] = word[29:15];
      source[2] = word[44:30];
      present[0] = 1;
      present[1] = 1;
      present[2] = word[58];

      stage = new();
      stage.serial = op.serial;
      stage.accept_cycle = cycle;
      stage.operands = present[2] ? 3 : 2;

      foreach (newest[t])
        if (newest[t].is_tile && newest[t].held)
          stage.held_tiles.push_back(newest[t]);

      // Sources of one operation naming one tag share one match and, with fill on any of them, one fill.
      for (int i = 0; i < 3; i++) begin
        bound[i] = null;
        reuse_any[i] = 0;
      end
      for (int i = 0; i < 3; i++) begin
        bit shared;
        bit fill_any;
        shared = 0;
        if (!present[i])
          continue;
        for (int j = 0; j < i; j++)
          if (present[j] && source[j].tag == source[i].tag) begin
            shared = 1;
            bound[i] = bound[j];
          end
        if (shared)
          continue;
        fill_any = 0;
        for (int j = i; j < 3; j++)
          if (present[j] && source[j].tag == source[i].tag) begin
            fill_any |= source[j].fill;
            reuse_any[i] |= source[j].reuse;
          end
        if (fill_any) begin
          osb_fill fill;
          logic [11:0] source_tag;
          source_tag = source[i].tag;
          fill = take_fill(source_tag);
          if (fill == null) begin
            last_note = $sformatf("stage %0d takes a fill of tag %03h that the bench never made", op.serial, source[i].tag);
            bound[i] = null;
          end else begin
            supersede(source_tag);
            fill.copy.consumed = 1;
            fill.copy.newest = 1;
            newest[int'(source_tag)] = fill.copy;
            bound[i] = fill.copy;
          end
        end else begin
          logic [11:0] source_tag;
          source_tag = source[i].tag;
          if (newest.exists(int'(source_tag)))
            bound[i] = newest[int'(source_tag)];
          else begin
            bound[i] = null;
            status[ST_MISSING_SOURCE] = 1;
          end
        end
      end

      for (int i = 0; i < 3; i++) begin
        if (!present[i])
          continue;
        stage.source_copy[i] = bound[i];
        stage.source_transpose[i] = source[i].transpose;
        if (bound[i] == null)
          stage.source_format[i] = in_format;
        else if (bound[i].is_tile)
          stage.source_format[i] = bound[i].tile_bf16 ? FMT_BF16 : FMT_FP32;
        else
          stage.source_format[i] = in_format;
        if (bound[i] != null)
          bound[i].reads_pending++;
      end

      // A read with reuse keeps the copy held; one without ends the hold, as for a D.
      for (int i = 0; i < 3; i++)
        if (present[i] && bound[i] != null) begin
          bit first;
          first = 1;
          for (int j = 0; j < i; j++)
            if (present[j] && source[j].tag == source[i].tag)
              first = 0;
          if (first)
            bound[i].held = reuse_any[i];
        end

      dest = new(next_serial(), d_tag, 1, d_bf16);
      dest.held = 1;
      dest.newest = 1;
      supersede(d_tag);
      stage.superseded = superseded;
      superseded.delete();
      if (!alloc_exact)
        release_stage(stage);
      newest[int'(d_tag)] = dest;
      stage.dest = dest;
      stages++;
      if (held_count() > HOLD_BOUND)
        status[ST_HOLD_LIMIT] = 1;
      result.stage = stage;
    endfunction

    function void release_stage(osb_stage_exp stage);
      foreach (stage.superseded[k])
        if (stage.superseded[k].reads_pending == 0)
          free_entry(stage.superseded[k]);
      stage.superseded.delete();
    endfunction

    // The block places D when the STAGE leaves the lookup, and the bench sees the entry on the first beat. Which
    // entry it takes is the block's choice, but it must be FREE, or replaceable when none is FREE; the model then
    // follows it. A copy superseded by the same STAGE with no reads left may be freed in time for its D.
    function string place_dest(osb_stage_exp stage, int seen);
      string verdict;
      int    free_count;
      bit    early_free;
      verdict = "";
      if (alloc_exact && stage.dest.entry < 0) begin
        free_count = 0;
        foreach (entry_copy[e])
          if (entry_copy[e] == null)
            free_count++;
        early_free = 0;
        foreach (stage.superseded[k])
          if (stage.superseded[k].entry == seen && stage.superseded[k].reads_pending == 0
              && entry_copy[seen] == stage.superseded[k])
            early_free = 1;
        if (early_free)
          entry_copy[seen] = null;
        else if (free_count > 0 && entry_copy[seen] != null)
          verdict = $sformatf("it holds %s while %0d entries are FREE", entry_copy[seen].name(), free_count);
        else if (free_count == 0 && !replaceable(entry_copy[seen]))
          verdict = $sformatf("no entry is FREE and it holds %s, which is not replaceable", entry_copy[seen].state());
        if (verdict == "") begin
          if (entry_copy[seen] != null) begin
            evict(entry_copy[seen]);
            victim = (seen + 1) % ENTRIES;
          end
          entry_copy[seen] = stage.dest;
        end else
          alloc_exact = 0;
      end
      stage.dest.entry = seen;
      release_stage(stage);
      return verdict;
    endfunction
  endclass

  // TRAFFIC
  // The generator keeps its own list of held copies, because a source with fill clear may only name a held copy.
  // Its fresh tags start at 0xa00; directed cases use tags below that.
  class osb_traffic;
    osb_rng      rng;
    osb_model    model;
    osb_op       ops [$];
    osb_fill     fills [$];
    int          op_serial;
    bit          junk;
    logic [11:0] frags [$];
    logic [11:0] tiles [$];
    int          tag_counter;
    int          hold_cap;

    function new(osb_rng generator, osb_model residency);
      rng = generator;
      model = residency;
      op_serial = 0;
      junk = 1;
      tag_counter = 16;
      hold_cap = 24;
    endfunction


    function void forget();
      frags.delete();
      tiles.delete();
    endfunction

    function int holds();
      return frags.size() + tiles.size();
    endfunction

    function void drop(logic [11:0] tag);
      foreach (frags[k])
        if (frags[k] == tag) begin
          frags.delete(k);
          break;
        end
      foreach (tiles[k])
        if (tiles[k] == tag) begin
          tiles.delete(k);
          break;
        end
    endfunction

    function bit known(logic [11:0] tag);
      foreach (frags[k])
        if (frags[k] == tag)
          return 1;
      foreach (tiles[k])
        if (tiles[k] == tag)
          return 1;
      return 0;
    endfunction

    function logic [11:0] fresh_tag();
      logic [11:0] tag;
      do begin
        tag_counter = (tag_counter + 37) % 1536;
        tag = 12'hA00 + 12'(tag_counter);
      end while (known(tag));
      return tag;
    endfunction

    function source_t junk_source();
      source_t s;
      s = 15'(rng.next());
      s.fill = 0;
      return s;
    endfunction

    // Beats of one fill: every row once in random order, a few repeats, and byte enables by style
    // (0 all bytes, 1 mixed, 2 sparse). A short fill leaves out row 3.
    function osb_fill make_fill(logic [11:0] tag, int consumer, int style, bit short_fill = 0);
      osb_fill fill;
      int      order [$];
      int      extra;
      fill = new(model.next_serial(), tag, consumer);
      for (int r = 0; r < (short_fill ? 3 : 4); r++)
        order.push_back(r);
      for (int k = order.size() - 1; k > 0; k--) begin
        int j;
        int t;
        j = rng.below(k + 1);
        t = order[k];
        order[k] = order[j];
        order[j] = t;
      end
      extra = (style == 0) ? 0 : rng.below(3);
      for (int k = 0; k < extra; k++)
      begin
        int position;
        int row;
        position = rng.below(order.size() + 1);
        row = short_fill ? rng.below(3) : rng.below(4);
        order.insert(position, row);
      end
      foreach (order[k]) begin
        logic [63:0] enable;
        case (style)
          0: enable = '1;
          1: enable = rng.chance(30) ? '1 : rng.word64();
          default: enable = rng.word64() & rng.word64() & rng.word64();
        endcase
        fill.add_beat(2'(order[k]), rng.wide(), enable);
      end
      fill.finish();
      return fill;
    endfunction

    function osb_op push_op(logic [63:0] word, int gap = 0);
      osb_op op;
      op = new(op_serial++, word, gap);
      ops.push_back(op);
      return op;
    endfunction

    // One fill for each distinct tag with fill set, in the order A, B, C.
    function osb_op push_stage(int in_format, bit d_bf16, logic [11:0] d_tag, source_t a, source_t b,
                                         bit c_valid, source_t c, int gap = 0, int fill_style = -1);
      source_t sources [3];
      bit      present [3];
      sources[0] = a;
      sources[1] = b;
      sources[2] = c;
      present[0] = 1;
      present[1] = 1;
      present[2] = c_valid;
      if (!c_valid && junk)
        sources[2] = junk_source();
      for (int i = 0; i < 3; i++) begin
        bit first;
        bit any_fill;
        if (!present[i])
          continue;
        first = 1;
        for (int j = 0; j < i; j++)
          if (present[j] && sources[j].tag == sources[i].tag)
            first = 0;
        if (!first)
          continue;
        any_fill = 0;
        for (int j = i; j < 3; j++)
          if (present[j] && sources[j].tag == sources[i].tag)
            any_fill |= sources[j].fill;
        if (any_fill) begin
          osb_fill fill;
          fill = make_fill(sources[i].tag, op_serial, fill_style >= 0 ? fill_style : rng.below(3));
          fills.push_back(fill);
          model.add_fill(fill);
        end
      end
      return push_op(stage_word(in_format, d_bf16, d_tag, sources[0], sources[1], c_valid, sources[2]), gap);
    endfunction

    function logic [63:0] writeback_word(logic [11:0] tag, bit reuse);
      logic [63:0] word;
      word = junk ? rng.word64() : 64'd0;
      word[63:61] = 3'(OP_WRITEBACK);
      word[60] = reuse;
      word[11:0] = tag;
      return word;
    endfunction

    function logic [63:0] release_word(logic [11:0] tag);
      logic [63:0] word;
      word = junk ? rng.word64() : 64'd0;
      word[63:61] = 3'(OP_RELEASE);
      word[11:0] = tag;
      return word;
    endfunction

    function logic [63:0] release_all_word();
      logic [63:0] word;
      word = junk ? rng.word64() : 64'd0;
      word[63:61] = 3'(OP_RELEASE_ALL);
      return word;
    endfunction

    // Frees holds until the next STAGE fits under the cap.
    function void release_one();
      int choice;
      choice = rng.below(10);
      if (choice < 5 && tiles.size() > 0) begin
        int k;
        k = rng.below(tiles.size());
        void'(push_op(writeback_word(tiles[k], 0)));
        tiles.delete(k);
      end else if (choice < 9 && frags.size() > 0) begin
        int k;
        k = rng.below(frags.size());
        void'(push_op(release_word(frags[k])));
        frags.delete(k);
      end else if (tiles.size() > 0) begin
        int k;
        k = rng.below(tiles.size());
        void'(push_op(release_word(tiles[k])));
        tiles.delete(k);
      end else begin
        void'(push_op(release_all_word()));
        forget();
      end
    endfunction

    // A random STAGE within the dispatch contract.
    function void random_stage(int new_fill_percent = 40);
      source_t     s [3];
      bit          c_valid;
      bit          d_bf16;
      logic [11:0] d_tag;
      int          d_choice;
      int          in_format;
      int          gap;
      int          pick;
      bit          reuse;
      while (holds() + 4 > hold_cap)
        release_one();
      c_valid = rng.chance(70);
      for (int i = 0; i < 3; i++) begin
        int choice;
        bit done;
        done = 0;
        if (i == 2 && !c_valid)
          break;
        choice = rng.below(100);
        if (i > 0 && choice < 8) begin
          int j;
          j = rng.below(i);
          s[i] = s[j];
          s[i].transpose = rng.chance(50);
          done = 1;
        end else if (choice < 8 + new_fill_percent || holds() == 0) begin
          logic [11:0] tag;
          if (rng.chance(15) && frags.size() > 0)
            tag = frags[rng.below(frags.size())];
          else if (rng.chance(10) && tiles.size() > 0)
            tag = tiles[rng.below(tiles.size())];
          else
            tag = fresh_tag();
          reuse = rng.chance(35);
          s[i] = src(tag, reuse, rng.chance(50), 1);
          done = 1;
        end else if (tiles.size() > 0 && (rng.chance(35) || frags.size() == 0)) begin
          pick = rng.below(tiles.size());
          reuse = rng.chance(50);
          s[i] = src(tiles[pick], reuse, rng.chance(50), 0);
          done = 1;
        end else if (frags.size() > 0) begin
          pick = rng.below(frags.size());
          s[i] = src(frags[pick], 1, rng.chance(50), 0);
          done = 1;
        end
        if (!done) begin
          reuse = rng.chance(35);
          s[i] = src(fresh_tag(), reuse, rng.chance(50), 1);
        end
        for (int j = 0; j < i; j++)
          if (s[j].tag == s[i].tag) begin
            s[i].fill = s[j].fill;
            s[i].reuse = s[j].reuse;
          end
      end

      // Held copies after the reads
      for (int i = 0; i < 3; i++) begin
        bit first;
        if (i == 2 && !c_valid)
          break;
        first = 1;
        for (int j = 0; j < i; j++)
          if (s[j].tag == s[i].tag)
            first = 0;
        if (!first)
          continue;
        if (s[i].fill) begin
          drop(s[i].tag);
          if (s[i].reuse)
            frags.push_back(s[i].tag);
        end else if (!s[i].reuse)
          drop(s[i].tag);
      end

      // D may name a tag that this STAGE fills, which supersedes the fragment as soon as it is consumed.
      d_choice = rng.below(100);
      if (d_choice < 10 && s[0].fill)
        d_tag = s[0].tag;
      else if (d_choice < 20 && c_valid && !s[2].fill)
        d_tag = s[2].tag;
      else if (d_choice < 30 && tiles.size() > 0)
        d_tag = tiles[rng.below(tiles.size())];
      else if (d_choice < 36 && frags.size() > 0)
        d_tag = frags[rng.below(frags.size())];
      else
        d_tag = fresh_tag();
      d_bf16 = rng.chance(40);
      drop(d_tag);
      tiles.push_back(d_tag);
      in_format = rng.below(3);
      gap = rng.chance(10) ? rng.below(6) : 0;
      void'(push_stage(in_format, d_bf16, d_tag, s[0], s[1], c_valid, s[2], gap));
    endfunction

    function void random_op(int stage_percent = 80);
      int choice;
      choice = rng.below(100);
      if (choice < stage_percent || holds() == 0)
        random_stage();
      else if (choice < stage_percent + 10 && tiles.size() > 0) begin
        int k;
        bit reuse;
        k = rng.below(tiles.size());
        reuse = rng.chance(40);
        void'(push_op(writeback_word(tiles[k], reuse)));
        if (!reuse)
          tiles.delete(k);
      end else
        release_one();
    endfunction

    // Writes back every held tile and clears every hold.
    function void close();
      foreach (tiles[k])
        void'(push_op(writeback_word(tiles[k], 0)));
      void'(push_op(release_all_word()));
      forget();
    endfunction
  endclass

endpackage
