// Directory slice reference model

`timescale 1ns/1ps

package dir_ref_pkg;

  localparam int OP_GETS = 0;
  localparam int OP_GETM = 1;
  localparam int OP_PUTS = 2;
  localparam int OP_PUTM = 3;

  localparam int GNT_S = 0;
  localparam int GNT_M = 1;
  localparam int GNT_PUT = 2;
  localparam int GNT_ERROR = 3;

  localparam int ST_I = 0;
  localparam int ST_S = 1;
  localparam int ST_M = 2;

  localparam int WAYS = 8;
  localparam int CORES = 64;

  function automatic string opcode_name(int opcode);
    case (opcode)
      OP_GETS: return "GetS";
      OP_GETM: return "GetM";
      OP_PUTS: return "PutS";
      OP_PUTM: return "PutM";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // One request or back-invalidation as the slice should handle it
  class dir_txn;
    bit        backinv;
    bit        rejected;
    bit [39:0] addr;
    int        core;
    int        opcode;
    bit [7:0]  rtxn;
    longint    arrival;

    bit        exp_inv;
    bit [63:0] exp_mask;
    bit        exp_owner_inv;
    bit        exp_fwd;
    int        exp_gnt;
    bit        needs_evict;
    bit        frees_way;
    bit        was_sharer;

    bit        inv_seen;
    bit        fwd_seen;
    bit        gnt_seen;
    bit [7:0]  inv_id;
    bit [7:0]  fwd_id;
    longint    inv_cycle;
    longint    fwd_cycle;
    longint    gnt_cycle;
    int        acks_expected;
    int        acks_ready;
    int        acks_sent;
    longint    ack_ready_cycle;
    bit        cpl_sent;
    longint    last_input;
    bit [31:0] fwd_data;
    bit        retired;

    function new();
      backinv = 0;
      rejected = 0;
      exp_inv = 0;
      exp_mask = 0;
      exp_owner_inv = 0;
      exp_fwd = 0;
      exp_gnt = 0;
      needs_evict = 0;
      frees_way = 0;
      was_sharer = 0;
      inv_seen = 0;
      fwd_seen = 0;
      gnt_seen = 0;
      inv_id = 0;
      fwd_id = 0;
      acks_expected = 0;
      acks_ready = 0;
      acks_sent = 0;
      ack_ready_cycle = 0;
      cpl_sent = 0;
      fwd_data = 0;
      retired = 0;
    endfunction

    function bit is_get();
      return !backinv && !rejected && (opcode == OP_GETS || opcode == OP_GETM);
    endfunction

    // Every input that the bank waits for is in
    function bit bank_complete();
      if (backinv)
        return inv_seen && acks_sent == acks_expected;
      if (exp_inv && !(inv_seen && acks_sent == acks_expected))
        return 0;
      if (exp_fwd && !(fwd_seen && cpl_sent))
        return 0;
      return 1;
    endfunction

    function string describe();
      if (backinv)
        return $sformatf("back-invalidation of %010h", addr);
      return $sformatf("%s %010h core %0d txn %0d", opcode_name(opcode), addr, core, rtxn);
    endfunction
  endclass

  // Directory and core view of one line
  class dir_line;
    bit [39:0] addr;
    int        state;
    bit [63:0] sharers;
    dir_txn    queue[$];
    bit [1:0]  view[CORES];
    bit [31:0] data[CORES];
    dir_txn    pending[CORES];
    int        deferred_core[$];
    dir_txn    deferred_txn[$];

    function new();
      state = 0;
      sharers = 0;
      for (int c = 0; c < CORES; c++) begin
        view[c] = 0;
        data[c] = 0;
        pending[c] = null;
      end
    endfunction

    function int position(dir_txn t);
      foreach (queue[i])
        if (queue[i] == t)
          return i;
      return -1;
    endfunction
  endclass

  // Way use of one set
  class dir_set;
    int tracked;
    int pending_evictions;
    int busy_lines;
    int freeing;
    int uncorrectable;

    function new();
      tracked = 0;
      pending_evictions = 0;
      busy_lines = 0;
      freeing = 0;
      uncorrectable = 0;
    endfunction
  endclass

  class dir_ref_model;
    bit [4:0] slice_id;
    int       entries;
    int       errors;
    int       printed;
    longint   now;
    bit       verbose;

    // Core timing knobs, in cycles
    int       writeback_min;
    int       writeback_max;
    int       ack_delay_min;
    int       ack_delay_max;

    dir_line  lines[bit [39:0]];
    dir_set   sets[int];
    dir_txn   by_request[int];
    dir_txn   by_id[int];
    dir_txn   acking[$];
    int       live;
    longint   settle_time[$];
    int       settle_set[$];

    // Core writebacks on their way to the LLC
    bit [39:0] writeback_addr[$];
    bit [31:0] writeback_data[$];
    longint    writeback_due[$];

    // Counters as the registers should show them
    int unsigned requests_all;
    int unsigned rejects;
    int unsigned invalidations;
    int unsigned grants;
    int unsigned forwards;
    int unsigned llc_errors;
    int unsigned ecc_single;
    int unsigned ecc_double;
    bit          reject_valid;
    bit [31:0]   reject_address;
    bit [31:0]   reject_info;
    bit [31:0]   ecc_capture;
    bit [31:0]   ecc_inject;
    int unsigned backinvs;
    int unsigned writes;

    // LLC contents and the last value that a core stored
    bit [31:0] llc_mem[bit [39:0]];
    bit [31:0] golden[bit [39:0]];

    function new();
      errors = 0;
      printed = 0;
      now = 0;
      verbose = 0;
      live = 0;
      backinvs = 0;
      writes = 0;
      slice_id = 0;
      reset_core_domain();
      entries = 16;
      writeback_min = 1;
      writeback_max = 4;
      ack_delay_min = 0;
      ack_delay_max = 3;
    endfunction

    function void fail(string message);
      errors++;
      if (printed < 40) begin
        $display("BENCH FAIL: cycle %0d: %s", now, message);
        printed++;
      end
    endfunction

    function void note(string message);
      if (verbose)
        $display("model: cycle %0d: %s", now, message);
    endfunction

    static function int between(int low, int high);
      if (high <= low)
        return low;
      return low + int'($urandom_range(high - low));
    endfunction

    // Address fields
    function bit [39:0] make_addr(bit [23:0] tag, bit [7:0] set, bit [2:0] bank);
      return {tag, set, bank, slice_id};
    endfunction

    static function int set_key(bit [39:0] addr);
      return int'(addr[15:5]);
    endfunction

    static function bit [31:0] initial_data(bit [39:0] addr);
      return addr[31:0] ^ {addr[39:32], 24'h5a3c96};
    endfunction

    static function bit [63:0] core_bit(int core);
      return 64'd1 << core;
    endfunction

    function dir_line line(bit [39:0] addr);
      dir_line l;
      if (!lines.exists(addr)) begin
        l = new;
        l.addr = addr;
        l.state = ST_I;
        for (int c = 0; c < CORES; c++)
          l.view[c] = ST_I;
        lines[addr] = l;
        if (!llc_mem.exists(addr))
          llc_mem[addr] = initial_data(addr);
        golden[addr] = llc_mem[addr];
      end
      return lines[addr];
    endfunction

    function dir_set set_of(bit [39:0] addr);
      int key = set_key(addr);
      if (!sets.exists(key))
        sets[key] = new;
      return sets[key];
    endfunction

    // Core reset clears the directory and the cores' copies
    function void reset_core_domain();
      dir_line l;
      foreach (lines[a]) begin
        l = lines[a];
        l.state = ST_I;
        l.sharers = 0;
        l.queue.delete();
        l.deferred_core.delete();
        l.deferred_txn.delete();
        for (int c = 0; c < CORES; c++) begin
          l.view[c] = ST_I;
          l.pending[c] = null;
        end
      end
      sets.delete();
      by_request.delete();
      by_id.delete();
      acking.delete();
      settle_time.delete();
      settle_set.delete();
      live = 0;
      while (writeback_due.size() > 0)
        land_writeback();
      foreach (llc_mem[a])
        golden[a] = llc_mem[a];
      requests_all = 0;
      rejects = 0;
      invalidations = 0;
      grants = 0;
      forwards = 0;
      llc_errors = 0;
      ecc_single = 0;
      ecc_double = 0;
      reject_valid = 0;
      reject_address = 0;
      reject_info = 0;
      ecc_capture = 0;
      ecc_inject = 0;
    endfunction

    local function void land_writeback();
      bit [39:0] addr = writeback_addr.pop_front();
      llc_mem[addr] = writeback_data.pop_front();
      void'(writeback_due.pop_front());
    endfunction

    function void tick(longint cycle);
      now = cycle;
      while (settle_time.size() > 0 && settle_time[0] <= now) begin
        int key = settle_set.pop_front();
        void'(settle_time.pop_front());
        if (sets.exists(key))
          sets[key].freeing--;
      end
      while (writeback_due.size() > 0 && writeback_due[0] <= now)
        land_writeback();
    endfunction

    // Whether a random request keeps every victim choice predictable
    function bit may_issue(bit [39:0] addr, int opcode);
      dir_set s = set_of(addr);
      dir_line l = line(addr);
      int occupancy;
      if (s.pending_evictions > 0)
        return 0;
      if (!((opcode == OP_GETS || opcode == OP_GETM) && l.state == ST_I) || s.uncorrectable > 0)
        return 1;
      occupancy = s.tracked;
      if (occupancy >= WAYS)
        return s.freeing == 0;
      return occupancy + s.freeing < WAYS;
    endfunction

    function bit set_quiet(bit [39:0] addr);
      dir_set s = set_of(addr);
      return s.busy_lines == 0 && s.freeing == 0 && s.pending_evictions == 0;
    endfunction

    function bit core_busy(bit [39:0] addr, int core);
      return line(addr).pending[core] != null;
    endfunction

    // Request that a core would send from its own view of the line
    function int natural_opcode(bit [39:0] addr, int core);
      dir_line l = line(addr);
      int pick = int'($urandom_range(99));
      case (l.view[core])
        ST_S: return pick < 35 ? OP_GETM : pick < 85 ? OP_PUTS : OP_GETS;
        ST_M: return pick < 70 ? OP_PUTM : pick < 85 ? OP_GETS : OP_GETM;
        default: return pick < 55 ? OP_GETS : pick < 95 ? OP_GETM : OP_PUTS;
      endcase
    endfunction

    // Core side of a request, with dirty data written to the LLC first
    function void prepare(bit [39:0] addr, int core, int opcode);
      dir_line l = line(addr);
      if (l.view[core] == ST_M && opcode != OP_PUTS) begin
        llc_mem[addr] = l.data[core];
        l.view[core] = ST_I;
      end
      if (opcode == OP_PUTS || opcode == OP_PUTM)
        l.view[core] = ST_I;
    endfunction

    local function void enqueue(dir_line l, dir_txn t);
      if (l.queue.size() == 0)
        set_of(l.addr).busy_lines++;
      l.queue.push_back(t);
    endfunction

    local function void dequeue(dir_line l, dir_txn t);
      if (l.queue.size() == 0 || l.queue[0] != t) begin
        fail($sformatf("%s finished ahead of an older transaction of its line", t.describe()));
        foreach (l.queue[i])
          if (l.queue[i] == t) begin
            l.queue.delete(i);
            break;
          end
      end else begin
        void'(l.queue.pop_front());
      end
      if (l.queue.size() == 0)
        set_of(l.addr).busy_lines--;
      t.retired = 1;
    endfunction

    local function void miss(dir_txn t);
      dir_set s = set_of(t.addr);
      int occupancy = s.tracked - s.pending_evictions;
      if (occupancy < WAYS && occupancy + s.freeing >= WAYS)
        fail($sformatf("bench issued %s while a way of its set may still be freed", t.describe()));
      if (occupancy >= WAYS) begin
        t.needs_evict = 1;
        s.pending_evictions++;
      end
      s.tracked++;
    endfunction

    local function void free_way(dir_txn t);
      dir_set s = set_of(t.addr);
      s.tracked--;
      s.freeing++;
      t.frees_way = 1;
    endfunction

    // Accept one request flit and predict its outcome by the protocol table
    function dir_txn request(bit [63:0] flit);
      dir_txn t = new;
      dir_line l;
      bit [63:0] mine;
      bit [63:0] others;
      int key;
      t.addr = flit[39:0];
      t.core = int'(flit[45:40]);
      t.opcode = int'(flit[48:46]);
      t.rtxn = flit[56:49];
      t.arrival = now;
      t.last_input = now;
      requests_all++;
      key = t.core * 256 + int'(t.rtxn);
      if (by_request.exists(key))
        fail($sformatf("bench reused transaction %0d of core %0d", t.rtxn, t.core));
      by_request[key] = t;
      live++;
      note($sformatf("request %s", t.describe()));

      if (t.addr[4:0] != slice_id || t.opcode > 3) begin
        t.rejected = 1;
        t.exp_gnt = GNT_ERROR;
        rejects++;
        if (!reject_valid) begin
          reject_valid = 1;
          reject_address = t.addr[31:0];
          reject_info = 32'h8000_0000 | (32'(t.opcode) << 16) | (32'(t.core) << 8) | 32'(t.addr[39:32]);
        end
        return t;
      end

      l = line(t.addr);
      l.pending[t.core] = t;
      mine = core_bit(t.core);
      t.was_sharer = (l.sharers & mine) != 0;

      // A miss in a set with an uncorrectable way may name the lost line, so it gets an error grant
      if ((t.opcode == OP_GETS || t.opcode == OP_GETM) && l.state == ST_I && set_of(t.addr).uncorrectable > 0) begin
        t.exp_gnt = GNT_ERROR;
        enqueue(l, t);
        return t;
      end

      case (t.opcode)
        OP_GETS: begin
          t.exp_gnt = GNT_S;
          t.exp_fwd = 1;
          if (l.state == ST_I) begin
            miss(t);
          end else if (l.state == ST_M && l.sharers != mine) begin
            t.exp_inv = 1;
            t.exp_mask = l.sharers;
            t.exp_owner_inv = 1;
          end
          if (l.state == ST_S)
            l.sharers |= mine;
          else
            l.sharers = mine;
          l.state = ST_S;
        end
        OP_GETM: begin
          t.exp_gnt = GNT_M;
          if (l.state == ST_I) begin
            miss(t);
            t.exp_fwd = 1;
          end else if (l.state == ST_S) begin
            others = l.sharers & ~mine;
            if (others != 0) begin
              t.exp_inv = 1;
              t.exp_mask = others;
            end
            t.exp_fwd = !t.was_sharer;
          end else begin
            if (l.sharers != mine) begin
              t.exp_inv = 1;
              t.exp_mask = l.sharers;
              t.exp_owner_inv = 1;
            end
            t.exp_fwd = 1;
          end
          l.state = ST_M;
          l.sharers = mine;
        end
        OP_PUTS: begin
          t.exp_gnt = GNT_PUT;
          if (l.state == ST_S && t.was_sharer) begin
            l.sharers &= ~mine;
            if (l.sharers == 0) begin
              l.state = ST_I;
              free_way(t);
            end
          end
        end
        default: begin
          t.exp_gnt = GNT_PUT;
          if (l.state == ST_M && l.sharers == mine) begin
            l.state = ST_I;
            l.sharers = 0;
            free_way(t);
          end
        end
      endcase
      if (t.exp_inv)
        t.acks_expected = $countones(t.exp_mask);
      enqueue(l, t);
      return t;
    endfunction

    // Identifier checks shared by invalidations and forwards
    local function void check_id(bit [7:0] id, bit [39:0] addr, dir_txn t, string link);
      dir_txn holder;
      if (id[7:5] != addr[7:5])
        fail($sformatf("%s of %010h carries bank %0d in its transaction ID", link, addr, id[7:5]));
      if (int'(id[4:0]) >= entries)
        fail($sformatf("%s of %010h carries entry %0d of %0d", link, addr, id[4:0], entries));
      if (by_id.exists(int'(id))) begin
        holder = by_id[int'(id)];
        if (holder != t && !holder.retired && !holder.bank_complete())
          fail($sformatf("%s of %010h reuses ID %02h of the unfinished %s", link, addr, id, holder.describe()));
      end
      by_id[int'(id)] = t;
    endfunction

    local function void check_older(dir_line l, dir_txn t, string what);
      foreach (l.queue[i]) begin
        if (l.queue[i] == t)
          break;
        if (!l.queue[i].bank_complete())
          fail($sformatf("%s of %s left before the older %s could end", what, t.describe(),
                         l.queue[i].describe()));
      end
    endfunction

    // A core drops the line, writing dirty data to the LLC before it acks
    local function void core_invalidated(dir_line l, int core, dir_txn t);
      longint ready = now + between(ack_delay_min, ack_delay_max);
      if (l.view[core] == ST_M) begin
        ready = now + between(writeback_min, writeback_max);
        writeback_addr.push_back(l.addr);
        writeback_data.push_back(l.data[core]);
        writeback_due.push_back(ready);
        ready++;
      end
      l.view[core] = ST_I;
      t.acks_ready++;
      if (ready > t.ack_ready_cycle)
        t.ack_ready_cycle = ready;
    endfunction

    // Every core of the mask acks, unless its own older request is still ungranted
    local function void deliver_invalidation(dir_line l, dir_txn t);
      dir_txn own;
      t.ack_ready_cycle = now;
      for (int c = 0; c < CORES; c++) begin
        if (!t.exp_mask[c])
          continue;
        own = l.pending[c];
        if (own != null && own.is_get() && l.position(own) >= 0 && l.position(own) < l.position(t)) begin
          l.deferred_core.push_back(c);
          l.deferred_txn.push_back(t);
        end else begin
          core_invalidated(l, c, t);
        end
      end
      acking.push_back(t);
    endfunction

    // Attribute an invalidation flit to a request or to a victim
    function dir_txn invalidation(bit [127:0] flit);
      bit [63:0] mask = flit[63:0];
      bit [39:0] addr = flit[103:64];
      bit [7:0]  id = flit[111:104];
      bit [2:0]  opcode = flit[114:112];
      dir_line   l;
      dir_set    s;
      dir_txn    t;
      invalidations++;
      if (flit[127:115] != 0)
        fail($sformatf("invalidation of %010h has reserved bits %04h", addr, flit[127:115]));
      if (opcode > 1)
        fail($sformatf("invalidation of %010h has opcode %0d", addr, opcode));
      if (addr[4:0] != slice_id)
        fail($sformatf("invalidation of %010h has slice bits %0d", addr, addr[4:0]));
      if (mask == 0)
        fail($sformatf("invalidation of %010h has an empty mask", addr));
      if (!lines.exists(addr)) begin
        fail($sformatf("invalidation of %010h, a line that no request named", addr));
        return null;
      end
      l = lines[addr];
      foreach (l.queue[i])
        if (!l.queue[i].backinv && l.queue[i].exp_inv && !l.queue[i].inv_seen) begin
          t = l.queue[i];
          break;
        end
      if (t != null) begin
        if (mask != t.exp_mask)
          fail($sformatf("%s invalidated mask %016h, expected %016h", t.describe(), mask, t.exp_mask));
        if (opcode != 3'(t.exp_owner_inv))
          fail($sformatf("%s invalidated with opcode %0d, expected %0d", t.describe(), opcode, t.exp_owner_inv));
        check_older(l, t, "invalidation");
        if (t.fwd_seen && t.fwd_id != id)
          fail($sformatf("%s used ID %02h for its forward and %02h for its invalidation", t.describe(),
                         t.fwd_id, id));
        check_id(id, addr, t, "invalidation");
        t.inv_seen = 1;
        t.inv_id = id;
        t.inv_cycle = now;
        t.exp_mask = mask;
        t.acks_expected = $countones(mask);
        note($sformatf("invalidation %02h of %s mask %016h", id, t.describe(), mask));
        deliver_invalidation(l, t);
        return t;
      end

      s = set_of(addr);
      foreach (l.queue[i])
        if (!l.queue[i].bank_complete())
          fail($sformatf("back-invalidation of %010h while %s is in flight", addr, l.queue[i].describe()));
      if (l.state == ST_I) begin
        fail($sformatf("back-invalidation of %010h, which the directory does not track", addr));
        return null;
      end
      if (s.pending_evictions == 0)
        fail($sformatf("back-invalidation of %010h though no miss of its set needs a victim", addr));
      else
        s.pending_evictions--;
      if (mask != l.sharers)
        fail($sformatf("back-invalidation of %010h has mask %016h, sharers are %016h", addr, mask, l.sharers));
      if (opcode != 3'(l.state == ST_M))
        fail($sformatf("back-invalidation of %010h in %s has opcode %0d", addr,
                       l.state == ST_M ? "M" : "S", opcode));
      t = new;
      t.backinv = 1;
      t.addr = addr;
      t.arrival = now;
      t.exp_inv = 1;
      t.exp_mask = mask;
      t.exp_owner_inv = l.state == ST_M;
      t.inv_seen = 1;
      t.inv_id = id;
      t.inv_cycle = now;
      t.acks_expected = $countones(mask);
      check_id(id, addr, t, "back-invalidation");
      l.state = ST_I;
      l.sharers = 0;
      s.tracked--;
      backinvs++;
      enqueue(l, t);
      live++;
      note($sformatf("back-invalidation %02h of %010h mask %016h", id, addr, mask));
      deliver_invalidation(l, t);
      return t;
    endfunction

    // A flit that the model could not place is still answered by the partners, so that a run
    // goes on to its next check after the failure
    function dir_txn stray(bit [39:0] addr, bit [7:0] id, bit [63:0] mask);
      dir_txn t = new;
      t.addr = addr;
      t.inv_id = id;
      t.fwd_id = id;
      t.exp_mask = mask;
      t.acks_expected = $countones(mask);
      t.acks_ready = t.acks_expected;
      t.ack_ready_cycle = now;
      t.retired = 1;
      if (mask != 0)
        acking.push_back(t);
      return t;
    endfunction

    // Attribute a read to core, which the LLC answers with what it holds now
    function dir_txn forward(bit [63:0] flit);
      bit [39:0] addr = flit[39:0];
      int        core = int'(flit[45:40]);
      bit [7:0]  id = flit[53:46];
      dir_line   l;
      dir_txn    t;
      forwards++;
      if (flit[63:57] != 0)
        fail($sformatf("forward of %010h has reserved bits %02h", addr, flit[63:57]));
      if (flit[56:54] != 0)
        fail($sformatf("forward of %010h has opcode %0d", addr, flit[56:54]));
      if (addr[4:0] != slice_id)
        fail($sformatf("forward of %010h has slice bits %0d", addr, addr[4:0]));
      if (!lines.exists(addr)) begin
        fail($sformatf("forward of %010h, a line that no request named", addr));
        return null;
      end
      l = lines[addr];
      foreach (l.queue[i])
        if (!l.queue[i].backinv && l.queue[i].exp_fwd && !l.queue[i].fwd_seen) begin
          t = l.queue[i];
          break;
        end
      if (t == null) begin
        fail($sformatf("forward of %010h to core %0d that no request expects", addr, core));
        return null;
      end
      if (core != t.core)
        fail($sformatf("%s forwarded to core %0d", t.describe(), core));
      check_older(l, t, "forward");
      if (t.exp_owner_inv && !(t.inv_seen && t.acks_sent == t.acks_expected))
        fail($sformatf("%s read to core before the owner's ack", t.describe()));
      if (t.inv_seen && t.inv_id != id)
        fail($sformatf("%s used ID %02h for its invalidation and %02h for its forward", t.describe(),
                       t.inv_id, id));
      check_id(id, addr, t, "forward");
      t.fwd_seen = 1;
      t.fwd_id = id;
      t.fwd_cycle = now;
      t.fwd_data = llc_mem[addr];
      if (t.fwd_data != golden[addr])
        fail($sformatf("%s reads %08h from the LLC, the last value written is %08h", t.describe(),
                       t.fwd_data, golden[addr]));
      note($sformatf("forward %02h of %s", id, t.describe()));
      return t;
    endfunction

    // The requester takes the line, then answers invalidations it held back
    local function void core_granted(dir_line l, dir_txn t);
      bit [31:0] data_in;
      if (t.exp_gnt == GNT_S || t.exp_gnt == GNT_M) begin
        data_in = t.fwd_seen ? t.fwd_data : l.data[t.core];
        if (!t.fwd_seen && l.view[t.core] != ST_S)
          fail($sformatf("%s granted without a read though the core holds no copy", t.describe()));
        if (data_in != golden[l.addr])
          fail($sformatf("%s receives %08h, the last value written is %08h", t.describe(), data_in,
                         golden[l.addr]));
        if (t.exp_gnt == GNT_S) begin
          l.view[t.core] = ST_S;
          l.data[t.core] = golden[l.addr];
        end else begin
          writes++;
          golden[l.addr] = {8'(t.core), 24'(writes)} ^ 32'h00a5_0000;
          l.view[t.core] = ST_M;
          l.data[t.core] = golden[l.addr];
        end
      end
      if (l.pending[t.core] == t)
        l.pending[t.core] = null;
      for (int i = 0; i < l.deferred_core.size(); i++)
        if (l.deferred_core[i] == t.core) begin
          core_invalidated(l, t.core, l.deferred_txn[i]);
          l.deferred_core.delete(i);
          l.deferred_txn.delete(i);
          i--;
        end
    endfunction

    // Match a grant to its request and retire it
    function dir_txn grant(bit [63:0] flit);
      bit [39:0] addr = flit[39:0];
      int        core = int'(flit[45:40]);
      bit [7:0]  rtxn = flit[53:46];
      int        kind = int'(flit[56:54]);
      int        key = core * 256 + int'(rtxn);
      dir_txn    t;
      dir_line   l;
      grants++;
      if (flit[63:57] != 0)
        fail($sformatf("grant of %010h has reserved bits %02h", addr, flit[63:57]));
      if (!by_request.exists(key)) begin
        fail($sformatf("grant type %0d of %010h to core %0d txn %0d that no request expects", kind, addr,
                       core, rtxn));
        return null;
      end
      t = by_request[key];
      by_request.delete(key);
      live--;
      t.gnt_seen = 1;
      t.gnt_cycle = now;
      note($sformatf("grant type %0d of %s", kind, t.describe()));
      if (addr != t.addr)
        fail($sformatf("%s granted with address %010h", t.describe(), addr));
      if (kind != t.exp_gnt)
        fail($sformatf("%s granted type %0d, expected %0d", t.describe(), kind, t.exp_gnt));
      if (t.rejected) begin
        t.retired = 1;
        return t;
      end
      if (t.exp_inv && !t.inv_seen)
        fail($sformatf("%s granted without its invalidation", t.describe()));
      if (t.exp_inv && t.acks_sent != t.acks_expected)
        fail($sformatf("%s granted with %0d of %0d acks", t.describe(), t.acks_sent, t.acks_expected));
      if (t.exp_fwd && !t.fwd_seen)
        fail($sformatf("%s granted without its read to core", t.describe()));
      if (t.exp_fwd && !t.cpl_sent)
        fail($sformatf("%s granted before its completion", t.describe()));
      if (now <= t.last_input)
        fail($sformatf("%s granted in the cycle of its last ack or completion", t.describe()));
      l = lines[t.addr];
      check_older(l, t, "grant");
      if (t.frees_way) begin
        settle_time.push_back(now + 24);
        settle_set.push_back(set_key(t.addr));
      end
      dequeue(l, t);
      core_granted(l, t);
      return t;
    endfunction

    // Merged ack that the routers can send now, if any
    function dir_txn next_ack();
      foreach (acking[i])
        if (acking[i].acks_ready > acking[i].acks_sent && acking[i].ack_ready_cycle <= now)
          return acking[i];
      return null;
    endfunction

    function void ack_sent(dir_txn t, int count);
      t.acks_sent += count;
      t.last_input = now;
      if (t.acks_sent > t.acks_expected)
        fail($sformatf("bench sent %0d acks for %s, which expects %0d", t.acks_sent, t.describe(),
                       t.acks_expected));
      if (t.acks_sent >= t.acks_expected)
        foreach (acking[i])
          if (acking[i] == t) begin
            acking.delete(i);
            break;
          end
      if (t.backinv && t.acks_sent == t.acks_expected) begin
        dequeue(lines[t.addr], t);
        live--;
      end
    endfunction

    function void completion_sent(dir_txn t, bit [2:0] status);
      t.cpl_sent = 1;
      t.last_input = now;
      if (status != 0)
        llc_errors++;
    endfunction

    // A lookup found way 0 of the set uncorrectable, so the directory lost its line while the
    // cores keep their copies
    function void lose_way(bit [39:0] addr, bit has_line, bit [39:0] lost);
      dir_set s = set_of(addr);
      dir_line l;
      s.uncorrectable++;
      if (!has_line)
        return;
      l = line(lost);
      if (l.state != ST_I)
        s.tracked--;
      l.state = ST_I;
      l.sharers = 0;
    endfunction

    function void ecc_event(bit double_error, bit [2:0] bank, bit [7:0] set, bit [2:0] way);
      if (double_error) begin
        ecc_double++;
        if (!ecc_capture[31])
          ecc_capture = 32'h8000_0000 | (32'(bank) << 11) | (32'(set) << 3) | 32'(way);
      end else begin
        ecc_single++;
      end
    endfunction

    function void clear_reject();
      reject_valid = 0;
      reject_info = 0;
      reject_address = 0;
    endfunction

    function bit idle();
      return live == 0 && acking.size() == 0 && writeback_due.size() == 0;
    endfunction

    function void report_live();
      foreach (by_request[k])
        fail($sformatf("%s never granted (inv %0d/%0d fwd %0d acks %0d/%0d cpl %0d)",
                       by_request[k].describe(), by_request[k].exp_inv, by_request[k].inv_seen,
                       by_request[k].fwd_seen, by_request[k].acks_sent, by_request[k].acks_expected,
                       by_request[k].cpl_sent));
      foreach (lines[a])
        foreach (lines[a].queue[i])
          if (lines[a].queue[i].backinv)
            fail($sformatf("%s still waits for acks", lines[a].queue[i].describe()));
      foreach (sets[k])
        if (sets[k].pending_evictions != 0)
          fail($sformatf("bank %0d set %0d never sent %0d back-invalidations", k & 7, k >> 3,
                         sets[k].pending_evictions));
    endfunction

    // Expected value of a register in the core domain, at a quiet time
    function bit [31:0] register_value(bit [15:0] address);
      case (address)
        16'h010: return requests_all;
        16'h014: return invalidations;
        16'h018: return grants;
        16'h01C: return forwards;
        16'h020: return ecc_single;
        16'h024: return ecc_double;
        16'h028: return ecc_capture;
        16'h030: return rejects;
        16'h034: return reject_address;
        16'h038: return reject_info;
        16'h040: return llc_errors;
        16'h044: return ecc_inject;
        default: return 0;
      endcase
    endfunction
  endclass

endpackage
