// Directory slice testbench

`timescale 1ns/1ps

module dir_slice_tb;
  import dir_ref_pkg::*;

  localparam int INV = 0;
  localparam int GNT = 1;
  localparam int FWD = 2;

  localparam int REQ = 0;
  localparam int ACK = 1;
  localparam int CPL = 2;

  localparam int MESH = 0;
  localparam int LLC = 1;

  localparam int CORE_RESET_CYCLES = 96;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int TAG_CLEAR_CYCLES = 256;
  localparam int RESET_ACT_CYCLES = 6;

  localparam bit [31:0] ID_VALUE = 32'h4449_5201;

  // Held reads of the race cases hit the same lines every time, so their sets never fill
  localparam int FILLER_TAG = 24'h7000;

  // Pins
  logic         core_clk;
  logic         core_rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic [4:0]   slice_id;
  logic         test_mode;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  logic         mesh_req_valid;
  logic [63:0]  mesh_req_flit;
  logic         mesh_req_credit;
  logic         mesh_ack_valid;
  logic [31:0]  mesh_ack_flit;
  logic         mesh_ack_credit;
  logic         mesh_inv_valid;
  logic [127:0] mesh_inv_flit;
  logic         mesh_inv_credit;
  logic         mesh_gnt_valid;
  logic [63:0]  mesh_gnt_flit;
  logic         mesh_gnt_credit;
  logic         llc_fwd_valid;
  logic [63:0]  llc_fwd_flit;
  logic         llc_fwd_credit;
  logic         llc_cpl_valid;
  logic [31:0]  llc_cpl_flit;
  logic         llc_cpl_credit;

  logic         csr_req;
  logic         csr_write;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  dir_slice dut (.*);

  // Run settings
  string        test_name;
  real          core_period;
  real          cfg_period;
  int           seed;
  longint       watchdog_cycles;
  dir_ref_model model;

  // Core reset control, in core cycles
  longint       cycle;
  longint       core_reset_at;
  int           core_reset_cycles;
  longint       core_assert_cycle;
  longint       core_release_cycle;
  int           partner_skew[2];
  longint       partner_release[2];
  bit [4:0]     next_slice_id;
  bit           next_test_mode;

  // Register port reset control, in cfg cycles
  longint       cfg_cycle;
  longint       cfg_reset_at;
  int           cfg_reset_cycles;
  longint       cfg_assert_cycle;
  longint       cfg_release_cycle;
  bit           csr_keep_in_reset;

  // Links into the bench: invalidations, grants, forwards
  int           rx_depth[3];
  int           rx_available[3];
  int           rx_initial_left[3];
  int           rx_flits[3];
  int           rx_held[3];
  bit           rx_hold[3];
  int           rx_delay_max[3];
  longint       rx_due_inv[$];
  longint       rx_due_gnt[$];
  longint       rx_due_fwd[$];
  longint       rx_last_flit;

  // Links into the slice: requests, acks, completions
  int           tx_depth[3];
  int           tx_credits[3];
  int           tx_initial[3];
  longint       tx_initial_last[3];
  int           tx_sent[3];
  int           tx_pulses[3];
  longint       tx_sent_ack[$];
  longint       tx_sent_cpl[$];

  // Requests waiting for a credit
  typedef struct {
    bit [39:0] addr;
    int        core;
    int        opcode;
    bit        raw;
    bit [63:0] flit;
    longint    not_before;
    int        ticket;
  } request_item;

  request_item  request_queue[$];
  int           tickets;
  dir_txn       sent_txn[int];
  longint       sent_cycle[int];
  int           core_txn[CORES];
  longint       requests_sent;

  // Random traffic
  bit           traffic_on;
  int           traffic_rate;
  bit [39:0]    pool[8][$];
  int           traffic_cores[$];
  int           reject_rate;
  bit           bank_rotation;
  int           bank_order[8];
  bit           reserved_random;
  bit           idle_garbage;
  int           merge_acks;

  // LLC slice
  dir_txn       llc_txn[$];
  longint       llc_due[$];
  bit [2:0]     llc_status[$];
  bit           llc_held[$];
  int           cpl_min;
  int           cpl_max;
  bit           llc_slow;
  int           llc_error_rate;
  bit           llc_pair_ack;
  bit [39:0]    llc_hold_addr[$];
  int           paired_cpls;

  // Register port master
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
  } csr_item;

  csr_item      csr_queue[$];
  int           csr_issued;
  int           csr_done;
  bit           csr_active;
  csr_item      csr_current;
  longint       csr_start;
  longint       csr_start_core;
  int           csr_timeout;
  bit [31:0]    csr_result[int];
  bit           csr_completed[int];
  longint       csr_ack_cycle[int];
  longint       csr_ack_core[int];
  longint       csr_begin_core[int];
  int           csr_local_max;
  int           csr_remote_max;

  // Flits of the directed race cases
  typedef struct {
    int        link;
    bit [39:0] addr;
    bit [7:0]  id;
    bit [63:0] mask;
    int        core;
    int        kind;
    longint    cycle;
  } flit_record;

  bit           log_flits;
  flit_record   flit_log[$];
  bit           ack_hold;
  int           lone_latency;

  // Counter histories for reads under traffic
  longint       history_request_left[$];
  longint       history_request_sent[$];
  longint       history_inv[$];
  longint       history_gnt[$];
  longint       history_fwd[$];
  longint       history_llc_error[$];
  longint       history_reject[$];
  longint       history_reject_grant[$];
  bit           keep_history;
  longint       first_request_cycle;
  longint       first_credit_cycle;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.1765;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period))
      cfg_period = 20.0;
    cfg_clk = 1'b0;
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // Verdict
  function automatic void finish_run();
    if (model.errors == 0) begin
      $display("bench: %s: %0d core cycles, %0d requests", test_name, cycle, requests_sent);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d errors", test_name, model.errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic bit partner_in_reset(int partner);
    return cycle >= core_assert_cycle && cycle < partner_release[partner];
  endfunction

  function automatic string rx_name(int link);
    return link == INV ? "invalidation" : link == GNT ? "grant" : "forward";
  endfunction

  function automatic string tx_name(int link);
    return link == REQ ? "mesh_req_credit" : link == ACK ? "mesh_ack_credit" : "llc_cpl_credit";
  endfunction

  function automatic void clear_history();
    history_request_left.delete();
    history_request_sent.delete();
    history_inv.delete();
    history_gnt.delete();
    history_fwd.delete();
    history_llc_error.delete();
    history_reject.delete();
    history_reject_grant.delete();
  endfunction

  // Partners and bench state follow a core reset
  function automatic void on_core_reset();
    model.reset_core_domain();
    slice_id = next_slice_id;
    test_mode = next_test_mode;
    model.slice_id = next_slice_id;
    request_queue.delete();
    llc_txn.delete();
    llc_due.delete();
    llc_status.delete();
    llc_held.delete();
    rx_due_inv.delete();
    rx_due_gnt.delete();
    rx_due_fwd.delete();
    tx_sent_ack.delete();
    tx_sent_cpl.delete();
    for (int link = 0; link < 3; link++) begin
      rx_available[link] = 0;
      rx_initial_left[link] = rx_depth[link];
      rx_held[link] = 0;
      tx_credits[link] = 0;
      tx_initial[link] = 0;
      tx_pulses[link] = 0;
      tx_sent[link] = 0;
    end
    clear_history();
  endfunction

  function automatic void push_due(int link, longint due);
    case (link)
      INV: begin
        if (rx_due_inv.size() > 0 && rx_due_inv[$] > due)
          due = rx_due_inv[$];
        rx_due_inv.push_back(due);
      end
      GNT: begin
        if (rx_due_gnt.size() > 0 && rx_due_gnt[$] > due)
          due = rx_due_gnt[$];
        rx_due_gnt.push_back(due);
      end
      default: begin
        if (rx_due_fwd.size() > 0 && rx_due_fwd[$] > due)
          due = rx_due_fwd[$];
        rx_due_fwd.push_back(due);
      end
    endcase
  endfunction

  function automatic bit pop_due(int link);
    case (link)
      INV: if (rx_due_inv.size() > 0 && rx_due_inv[0] <= cycle) begin
        void'(rx_due_inv.pop_front());
        return 1;
      end
      GNT: if (rx_due_gnt.size() > 0 && rx_due_gnt[0] <= cycle) begin
        void'(rx_due_gnt.pop_front());
        return 1;
      end
      default: if (rx_due_fwd.size() > 0 && rx_due_fwd[0] <= cycle) begin
        void'(rx_due_fwd.pop_front());
        return 1;
      end
    endcase
    return 0;
  endfunction

  function automatic int due_count(int link);
    return link == INV ? rx_due_inv.size() : link == GNT ? rx_due_gnt.size() : rx_due_fwd.size();
  endfunction

  // Take one flit from the slice against the credits it holds, unless its partner is in reset
  function automatic bit rx_flit(int link);
    if (partner_in_reset(link == FWD ? LLC : MESH)) begin
      fail($sformatf("%s flit while the %s is in reset", rx_name(link), link == FWD ? "LLC" : "mesh stop"));
      return 0;
    end
    rx_flits[link]++;
    rx_last_flit = cycle;
    if (rx_available[link] <= 0)
      fail($sformatf("%s flit sent without a credit (%0d flits, depth %0d)", rx_name(link), rx_flits[link],
                     rx_depth[link]));
    else
      rx_available[link]--;
    if (rx_hold[link])
      rx_held[link]++;
    else
      push_due(link, cycle + 1 + dir_ref_model::between(0, rx_delay_max[link]));
    if (log_flits)
      record_flit(link);
    return 1;
  endfunction

  function automatic void release_hold(int link);
    rx_hold[link] = 0;
    for (int i = 0; i < rx_held[link]; i++)
      push_due(link, cycle + 1);
    rx_held[link] = 0;
  endfunction

  // The tags are cleared in the first 256 cycles after a bank's release
  function automatic void check_after_clear(dir_txn t, string what);
    if (t != null && !t.rejected && cycle < core_release_cycle + TAG_CLEAR_CYCLES)
      fail($sformatf("%s of %s %0d cycles after core reset, before the tag clear could end", what,
                     t.describe(), cycle - core_release_cycle));
  endfunction

  function automatic bit [7:0] next_txn(int core);
    for (int i = 0; i < 256; i++) begin
      core_txn[core] = (core_txn[core] + 1) % 256;
      if (!model.by_request.exists(core * 256 + core_txn[core]))
        return 8'(core_txn[core]);
    end
    fail($sformatf("core %0d has no free transaction ID", core));
    return 0;
  endfunction

  function automatic void send_item(request_item item);
    bit [63:0] flit;
    bit [7:0]  txn = next_txn(item.core);
    bit [6:0]  reserved = reserved_random ? 7'($urandom) : 7'd0;
    dir_txn    t;
    if (item.raw) begin
      flit = item.flit;
      flit[45:40] = 6'(item.core);
      flit[56:49] = txn;
      flit[63:57] = reserved;
    end else begin
      model.prepare(item.addr, item.core, item.opcode);
      flit = {reserved, txn, 3'(item.opcode), 6'(item.core), item.addr};
    end
    t = model.request(flit);
    if (tx_sent[REQ] == 0)
      first_request_cycle = cycle;
    mesh_req_valid = 1'b1;
    mesh_req_flit = flit;
    tx_credits[REQ]--;
    tx_sent[REQ]++;
    requests_sent++;
    if (item.ticket > 0) begin
      sent_txn[item.ticket] = t;
      sent_cycle[item.ticket] = cycle;
    end
    if (keep_history) begin
      history_request_sent.push_back(cycle);
      if (t.rejected)
        history_reject.push_back(cycle);
    end
  endfunction

  // Random request that the cores would send now
  function automatic bit generate_request(output request_item item);
    int        bank;
    int        core;
    int        opcode;
    bit [39:0] addr;
    item.raw = 0;
    item.not_before = 0;
    item.ticket = 0;
    for (int attempt = 0; attempt < 24; attempt++) begin
      if (bank_rotation)
        bank = bank_order[int'((cycle + longint'(attempt)) % 8)];
      else
        bank = int'($urandom_range(7));
      if (pool[bank].size() == 0)
        continue;
      addr = pool[bank][$urandom_range(pool[bank].size() - 1)];
      core = traffic_cores[$urandom_range(traffic_cores.size() - 1)];
      if (reject_rate > 0 && int'($urandom_range(99)) < reject_rate) begin
        item.raw = 1;
        item.core = core;
        if ($urandom_range(1) == 0)
          item.flit = {15'd0, 3'($urandom_range(3)), 6'd0, addr[39:5], addr[4:0] ^ 5'(1 + $urandom_range(30))};
        else
          item.flit = {15'd0, 3'(4 + $urandom_range(3)), 6'd0, addr};
        return 1;
      end
      if (model.core_busy(addr, core))
        continue;
      opcode = model.natural_opcode(addr, core);
      if (!model.may_issue(addr, opcode))
        continue;
      item.addr = addr;
      item.core = core;
      item.opcode = opcode;
      return 1;
    end
    return 0;
  endfunction

  function automatic void llc_accept(dir_txn t);
    bit held = llc_slow;
    foreach (llc_hold_addr[i])
      if (llc_hold_addr[i] == t.addr)
        held = 1;
    if (llc_pair_ack && t.exp_inv && t.acks_sent < t.acks_expected)
      held = 1;
    llc_txn.push_back(t);
    llc_due.push_back(cycle + 1 + longint'(dir_ref_model::between(cpl_min, cpl_max)));
    llc_status.push_back((llc_error_rate > 0 && int'($urandom_range(99)) < llc_error_rate) ?
                         3'(1 + $urandom_range(6)) : 3'd0);
    llc_held.push_back(held);
  endfunction

  function automatic void llc_release(bit [39:0] addr, bit all);
    foreach (llc_txn[i])
      if (all || llc_txn[i].addr == addr) begin
        llc_held[i] = 0;
        llc_due[i] = cycle + 1 + longint'(dir_ref_model::between(cpl_min, cpl_max));
      end
  endfunction

  // Link inputs with nothing to send
  function automatic void idle_links();
    mesh_req_valid = 1'b0;
    mesh_ack_valid = 1'b0;
    llc_cpl_valid = 1'b0;
    mesh_inv_credit = 1'b0;
    mesh_gnt_credit = 1'b0;
    llc_fwd_credit = 1'b0;
    if (idle_garbage) begin
      mesh_req_flit = {$urandom, $urandom};
      mesh_ack_flit = $urandom;
      llc_cpl_flit = $urandom;
    end else begin
      mesh_req_flit = '0;
      mesh_ack_flit = '0;
      llc_cpl_flit = '0;
    end
  endfunction

  // Core domain: sample the slice, answer as its partners, drive the next cycle
  function automatic void step();
    dir_txn      t;
    request_item item;
    bit          pulse[3];
    int          incoming[3];
    int          count;
    int          pick;
    int          partner;
    longint      sent_at;

    cycle++;
    model.tick(cycle);
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (bank_rotation && cycle % 8 == 0)
      bank_order.shuffle();

    // Reset pin
    if (core_reset_at >= 0 && cycle >= core_reset_at) begin
      core_reset_at = -1;
      core_rst_n = 1'b0;
      core_assert_cycle = cycle;
      core_release_cycle = cycle + core_reset_cycles;
      partner_release[MESH] = core_release_cycle + partner_skew[MESH];
      partner_release[LLC] = core_release_cycle + partner_skew[LLC];
      on_core_reset();
    end else if (!core_rst_n && cycle >= core_release_cycle) begin
      core_rst_n = 1'b1;
    end

    idle_links();

    if (!core_rst_n) begin
      if (cycle >= core_assert_cycle + RESET_ACT_CYCLES &&
          (mesh_req_credit || mesh_ack_credit || llc_cpl_credit || mesh_inv_valid || mesh_gnt_valid ||
           llc_fwd_valid))
        fail("an output valid or credit is high while core_rst_n is low");
      return;
    end

    // Flits from the slice
    if (mesh_inv_valid && rx_flit(INV)) begin
      t = model.invalidation(mesh_inv_flit);
      check_after_clear(t, "invalidation");
      if (t == null)
        void'(model.stray(mesh_inv_flit[103:64], mesh_inv_flit[111:104], mesh_inv_flit[63:0]));
      if (keep_history)
        history_inv.push_back(cycle);
    end
    if (mesh_gnt_valid && rx_flit(GNT)) begin
      t = model.grant(mesh_gnt_flit);
      check_after_clear(t, "grant");
      if (keep_history) begin
        history_gnt.push_back(cycle);
        if (t != null && t.rejected)
          history_reject_grant.push_back(cycle);
      end
    end
    if (llc_fwd_valid && rx_flit(FWD)) begin
      t = model.forward(llc_fwd_flit);
      check_after_clear(t, "forward");
      if (t == null)
        t = model.stray(llc_fwd_flit[39:0], llc_fwd_flit[53:46], 0);
      llc_accept(t);
      if (keep_history)
        history_fwd.push_back(cycle);
    end

    // Credits from the slice
    pulse[REQ] = mesh_req_credit;
    pulse[ACK] = mesh_ack_credit;
    pulse[CPL] = llc_cpl_credit;
    for (int link = 0; link < 3; link++) begin
      incoming[link] = 0;
      if (!pulse[link])
        continue;
      partner = link == CPL ? LLC : MESH;
      if (partner_in_reset(partner)) begin
        fail($sformatf("%s pulse while its partner is in reset, %0d cycles after core reset release",
                       tx_name(link), cycle - core_release_cycle));
        continue;
      end
      incoming[link] = 1;
      if (tx_initial[link] < tx_depth[link]) begin
        if (tx_initial[link] == 0) begin
          if (link == REQ)
            first_credit_cycle = cycle;
          if (cycle < core_release_cycle + 8 || cycle > core_release_cycle + 20)
            fail($sformatf("%s starts %0d cycles after core reset release", tx_name(link),
                           cycle - core_release_cycle));
        end else if (cycle != tx_initial_last[link] + 1) begin
          fail($sformatf("%s returns its depth with a gap of %0d cycles", tx_name(link),
                         cycle - tx_initial_last[link]));
        end
        tx_initial[link]++;
        tx_initial_last[link] = cycle;
      end else begin
        tx_pulses[link]++;
        if (tx_pulses[link] > tx_sent[link])
          fail($sformatf("%s pulse %0d with only %0d flits sent", tx_name(link), tx_pulses[link],
                         tx_sent[link]));
        if (link == REQ) begin
          if (keep_history)
            history_request_left.push_back(cycle);
        end else begin
          if (link == ACK && tx_sent_ack.size() > 0)
            sent_at = tx_sent_ack.pop_front();
          else if (link == CPL && tx_sent_cpl.size() > 0)
            sent_at = tx_sent_cpl.pop_front();
          else
            sent_at = -10;
          if (cycle - sent_at != 1)
            fail($sformatf("%s pulse %0d cycles after its flit", tx_name(link), cycle - sent_at));
        end
      end
    end

    // Requests
    if (!partner_in_reset(MESH) && tx_credits[REQ] > 0) begin
      if (request_queue.size() > 0) begin
        if (request_queue[0].not_before <= cycle)
          send_item(request_queue.pop_front());
      end else if (traffic_on && int'($urandom_range(99)) < traffic_rate) begin
        if (generate_request(item))
          send_item(item);
      end
    end

    // Merged acks
    if (!ack_hold && !partner_in_reset(MESH) && tx_credits[ACK] > 0) begin
      t = model.next_ack();
      if (t != null) begin
        count = t.acks_ready - t.acks_sent;
        if (int'($urandom_range(99)) >= merge_acks)
          count = dir_ref_model::between(1, count);
        mesh_ack_valid = 1'b1;
        mesh_ack_flit = {reserved_random ? 17'($urandom) : 17'd0, 7'(count), t.inv_id};
        model.ack_sent(t, count);
        tx_credits[ACK]--;
        tx_sent[ACK]++;
        tx_sent_ack.push_back(cycle);
        if (llc_pair_ack && !t.backinv && t.acks_sent == t.acks_expected)
          foreach (llc_txn[i])
            if (llc_txn[i] == t) begin
              llc_held[i] = 0;
              llc_due[i] = 0;
            end
      end
    end

    // Completions, in any order the LLC likes
    if (!partner_in_reset(LLC) && tx_credits[CPL] > 0) begin
      pick = -1;
      foreach (llc_txn[i])
        if (!llc_held[i] && llc_due[i] <= cycle) begin
          if (llc_due[i] == 0) begin
            pick = i;
            break;
          end
          if (pick < 0 || $urandom_range(3) == 0)
            pick = i;
        end
      if (pick >= 0) begin
        t = llc_txn[pick];
        if (llc_due[pick] == 0 && mesh_ack_valid)
          paired_cpls++;
        llc_cpl_valid = 1'b1;
        llc_cpl_flit = {reserved_random ? 21'($urandom) : 21'd0, llc_status[pick], t.fwd_id};
        model.completion_sent(t, llc_status[pick]);
        if (keep_history && llc_status[pick] != 0)
          history_llc_error.push_back(cycle);
        llc_txn.delete(pick);
        llc_due.delete(pick);
        llc_status.delete(pick);
        llc_held.delete(pick);
        tx_credits[CPL]--;
        tx_sent[CPL]++;
        tx_sent_cpl.push_back(cycle);
      end
    end

    // Credits to the slice
    for (int link = 0; link < 3; link++) begin
      partner = link == FWD ? LLC : MESH;
      pulse[link] = 0;
      if (partner_in_reset(partner))
        continue;
      if (cycle >= partner_release[partner] + 8 && rx_initial_left[link] > 0) begin
        pulse[link] = 1;
        rx_initial_left[link]--;
      end else if (pop_due(link)) begin
        pulse[link] = 1;
      end
      if (pulse[link])
        rx_available[link]++;
    end
    mesh_inv_credit = pulse[INV];
    mesh_gnt_credit = pulse[GNT];
    llc_fwd_credit = pulse[FWD];

    // A registered sender counts a credit from the next cycle on
    for (int link = 0; link < 3; link++)
      tx_credits[link] += incoming[link];
  endfunction

  always @(negedge core_clk)
    step();

  function automatic bit csr_is_local(bit [15:0] address);
    return address < 16'h010;
  endfunction

  // A core register access waits out a core reset, and after a port reset the old access first
  function automatic bit csr_near_reset();
    return core_release_cycle + 400 > csr_start_core || cfg_release_cycle + 20 > csr_start;
  endfunction

  // Register port: one access at a time, inputs held through the ack cycle
  function automatic void csr_step();
    bit completed = 0;
    int latency;

    cfg_cycle++;

    // Reset pin
    if (cfg_reset_at >= 0 && cfg_cycle >= cfg_reset_at) begin
      cfg_reset_at = -1;
      cfg_rst_n = 1'b0;
      cfg_assert_cycle = cfg_cycle;
      cfg_release_cycle = cfg_cycle + cfg_reset_cycles;
      if (csr_active && !csr_keep_in_reset) begin
        csr_active = 0;
        csr_done++;
        csr_completed[csr_done] = 0;
      end
    end else if (!cfg_rst_n && cfg_cycle >= cfg_release_cycle) begin
      cfg_rst_n = 1'b1;
    end

    if (!cfg_rst_n) begin
      if (cfg_cycle > cfg_assert_cycle + 1 && csr_ack)
        fail("csr_ack is high while cfg_rst_n is low");
      if (!csr_active) begin
        csr_req = 1'b0;
        csr_write = 1'b0;
      end
      return;
    end

    if (csr_active) begin
      if (csr_ack) begin
        latency = int'(cfg_cycle - csr_start);
        csr_done++;
        csr_result[csr_done] = csr_rdata;
        csr_completed[csr_done] = 1;
        csr_ack_cycle[csr_done] = cfg_cycle;
        csr_ack_core[csr_done] = cycle;
        csr_begin_core[csr_done] = csr_start_core;
        if (csr_is_local(csr_current.address) && latency > csr_local_max)
          fail($sformatf("register %03h answered in %0d cfg_clk cycles", csr_current.address, latency));
        if (!csr_is_local(csr_current.address) && latency > csr_remote_max && !csr_near_reset())
          fail($sformatf("register %03h answered in %0d cfg_clk cycles", csr_current.address, latency));
        csr_active = 0;
        completed = 1;
      end else if (cfg_cycle - csr_start > csr_timeout) begin
        fail($sformatf("register %03h access never acknowledged", csr_current.address));
        csr_done++;
        csr_completed[csr_done] = 0;
        csr_active = 0;
      end
    end else if (csr_ack && cfg_cycle > cfg_release_cycle + 1) begin
      fail("csr_ack is high without an access");
    end

    if (!csr_active && !completed) begin
      if (csr_queue.size() > 0) begin
        csr_current = csr_queue.pop_front();
        csr_active = 1;
        csr_start = cfg_cycle;
        csr_start_core = cycle;
        csr_req = 1'b1;
        csr_write = csr_current.write;
        csr_addr = csr_current.address;
        csr_wdata = csr_current.data;
      end else begin
        csr_req = 1'b0;
        csr_write = 1'b0;
        csr_addr = 16'($urandom);
        csr_wdata = $urandom;
      end
    end
  endfunction

  always @(negedge cfg_clk)
    csr_step();

  // Queue an access and wait for its end
  task automatic csr_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] value,
                            output bit ok);
    csr_item item;
    int      ticket;
    item.write = write;
    item.address = address;
    item.data = data;
    csr_queue.push_back(item);
    csr_issued++;
    ticket = csr_issued;
    while (csr_done < ticket)
      @(posedge cfg_clk);
    ok = csr_completed[ticket];
    value = ok ? csr_result[ticket] : 32'd0;
  endtask

  task automatic csr_read(bit [15:0] address, output bit [31:0] value);
    bit ok;
    csr_access(0, address, 0, value, ok);
  endtask

  task automatic csr_write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] value;
    bit        ok;
    csr_access(1, address, data, value, ok);
  endtask

  task automatic csr_expect(bit [15:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    csr_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  function automatic bit [31:0] expected_register(bit [15:0] address);
    case (address)
      16'h000: return ID_VALUE;
      16'h004: return {19'd0, 5'(model.entries), 3'd0, slice_id};
      16'h008: return 32'h2;
      default: return model.register_value(address);
    endcase
  endfunction

  // Registers against the model at a quiet time
  task automatic check_registers(string what);
    bit [15:0] addresses[$] = '{16'h000, 16'h004, 16'h008, 16'h010, 16'h014, 16'h018, 16'h01C, 16'h020,
                                16'h024, 16'h028, 16'h030, 16'h034, 16'h038, 16'h040, 16'h044};
    $display("bench: %s: registers after %0d requests", what, model.requests_all);
    foreach (addresses[i])
      csr_expect(addresses[i], expected_register(addresses[i]), what);
  endtask

  // Sequences act on posedges and the partners on negedges, so they never race
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit [39:0] line_addr(int tag, int set, int bank);
    return {24'(tag), 8'(set), 3'(bank), slice_id};
  endfunction

  // Queue a request and return its ticket
  function automatic int enqueue_item(bit [39:0] addr, int core, int opcode, bit raw, longint not_before);
    request_item item;
    item.addr = addr;
    item.core = core;
    item.opcode = opcode;
    item.raw = raw;
    item.flit = raw ? {15'd0, 3'(opcode), 6'(core), addr} : 64'd0;
    item.not_before = not_before;
    tickets++;
    item.ticket = tickets;
    request_queue.push_back(item);
    return tickets;
  endfunction

  function automatic int enqueue(bit [39:0] addr, int core, int opcode, longint not_before = 0);
    return enqueue_item(addr, core, opcode, 0, not_before);
  endfunction

  function automatic int enqueue_raw(bit [39:0] addr, int core, int opcode, longint not_before = 0);
    return enqueue_item(addr, core, opcode, 1, not_before);
  endfunction

  task automatic send(bit [39:0] addr, int core, int opcode);
    void'(enqueue(addr, core, opcode));
  endtask

  task automatic wait_sent(int timeout = 4000);
    longint start = cycle;
    while (request_queue.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%0d requests still wait for a request credit", request_queue.size()));
        abort_run("request link stopped");
      end
    end
  endtask

  function automatic bit links_quiet();
    for (int link = 0; link < 3; link++) begin
      if (rx_hold[link] || rx_held[link] > 0 || due_count(link) > 0 || rx_initial_left[link] > 0)
        return 0;
      if (tx_credits[link] != tx_depth[link] || tx_initial[link] != tx_depth[link])
        return 0;
    end
    return 1;
  endfunction

  function automatic bit bench_idle();
    return model.idle() && request_queue.size() == 0 && llc_txn.size() == 0 && links_quiet() &&
           model.settle_time.size() == 0;
  endfunction

  function automatic void dump_state();
    $display("bench: state: %0d live, %0d acking, %0d queued requests, %0d LLC reads", model.live,
             model.acking.size(), request_queue.size(), llc_txn.size());
    for (int link = 0; link < 3; link++)
      $display("bench: state: %s depth %0d, %0d credits with the slice, %0d held; %s %0d of %0d credits, %0d initial",
               rx_name(link), rx_depth[link], rx_available[link], rx_held[link], tx_name(link),
               tx_credits[link], tx_depth[link], tx_initial[link]);
  endfunction

  task automatic abort_run(string why);
    $display("bench: %s: stopping, %s", test_name, why);
    dump_state();
    model.report_live();
    finish_run();
  endtask

  // Wait until nothing is in flight and every credit is home
  task automatic wait_idle(string what, int timeout = 5000);
    longint start = cycle;
    int     quiet = 0;
    while (quiet < 24) begin
      @(posedge core_clk);
      quiet = bench_idle() ? quiet + 1 : 0;
      if (cycle - start > timeout) begin
        fail($sformatf("%s: the slice did not finish its work in %0d cycles", what, timeout));
        abort_run("slice stopped answering");
      end
    end
  endtask

  function automatic void set_depths(int inv, int gnt, int fwd);
    rx_depth[INV] = inv;
    rx_depth[GNT] = gnt;
    rx_depth[FWD] = fwd;
  endfunction

  function automatic void set_delays(int ack_max, int writeback_max, int cpl_low, int cpl_high, int credit_max);
    model.ack_delay_min = 0;
    model.ack_delay_max = ack_max;
    model.writeback_min = 1;
    model.writeback_max = writeback_max;
    cpl_min = cpl_low;
    cpl_max = cpl_high;
    for (int link = 0; link < 3; link++)
      rx_delay_max[link] = credit_max;
  endfunction

  // Core reset of a given length, with the partners released skewed against the pin
  task automatic core_reset(int cycles, int mesh_skew, int llc_skew);
    core_reset_cycles = cycles;
    partner_skew[MESH] = mesh_skew;
    partner_skew[LLC] = llc_skew;
    core_reset_at = cycle + 1;
    while (core_reset_at >= 0 || !core_rst_n)
      @(posedge core_clk);
  endtask

  // Wait until the slice has returned its request, ack and completion credits
  task automatic wait_links_up(string what);
    longint start = cycle;
    while (!(tx_initial[REQ] == tx_depth[REQ] && tx_initial[ACK] == tx_depth[ACK] &&
             tx_initial[CPL] == tx_depth[CPL] && rx_initial_left[INV] == 0 && rx_initial_left[GNT] == 0 &&
             rx_initial_left[FWD] == 0)) begin
      @(posedge core_clk);
      if (cycle - start > 100) begin
        fail($sformatf("%s: the slice returned %0d request, %0d ack and %0d completion credits", what,
                       tx_initial[REQ], tx_initial[ACK], tx_initial[CPL]));
        abort_run("credits missing after reset");
      end
    end
  endtask

  task automatic cfg_reset(int cycles);
    cfg_reset_cycles = cycles;
    cfg_reset_at = cfg_cycle + 1;
    while (cfg_reset_at >= 0 || !cfg_rst_n)
      @(posedge cfg_clk);
  endtask

  task automatic wait_status_ready(string what);
    bit [31:0] value;
    for (int i = 0; i < 80; i++) begin
      csr_read(16'h008, value);
      if (value == 32'h2)
        return;
      if (value[1] && cycle < core_release_cycle + TAG_CLEAR_CYCLES)
        fail($sformatf("%s: STATUS reports the tags cleared %0d cycles after core reset", what,
                       cycle - core_release_cycle));
    end
    fail($sformatf("%s: STATUS never reached 2", what));
  endtask

  // Lines in S of the given cores, one request at a time
  task automatic share_line(bit [39:0] addr, int cores[$]);
    foreach (cores[i])
      send(addr, cores[i], OP_GETS);
  endtask

  // Lines spread over the banks, from a tag range of their own
  function automatic bit [39:0] spread_line(int index, int tag_base, int set_base);
    return line_addr(tag_base + index / 8, set_base + (index / 8) % 4, index % 8);
  endfunction

  // Hold every output link, give the slice more work than credits, and check that it uses
  // exactly what it holds before it stops
  task automatic credit_stop_check(string what, int tag_base, int set_base, int lines);
    int counts[3];
    $display("bench: %s: holding the output links", what);
    for (int i = 0; i < lines; i++)
      send(spread_line(i, tag_base, set_base), 1, OP_GETS);
    wait_idle({what, " setup"});
    for (int link = 0; link < 3; link++)
      rx_hold[link] = 1;
    for (int i = 0; i < lines; i++)
      send(spread_line(i, tag_base, set_base), 2, OP_GETM);
    for (int i = 0; i < lines; i++)
      send(spread_line(i, tag_base + 64, set_base), 3, OP_GETS);
    for (int i = 0; i < lines + 4; i++)
      void'(enqueue_raw(spread_line(i, tag_base, set_base) ^ 40'h1, 4, OP_GETS));
    wait_stopped(what);
    for (int link = 0; link < 3; link++) begin
      if (rx_available[link] != 0)
        fail($sformatf("%s: the slice stopped with %0d of %0d %s credits unused", what, rx_available[link],
                       rx_depth[link], rx_name(link)));
      counts[link] = rx_held[link];
    end
    $display("bench: %s: the slice stopped after %0d invalidations, %0d grants, %0d forwards", what,
             counts[INV], counts[GNT], counts[FWD]);
    for (int link = 0; link < 3; link++)
      release_hold(link);
    wait_idle({what, " release"});
  endtask

  // Check that the slice stopped on a held link after using exactly its depth, then release the link
  task automatic drain_full_link(int link, string what);
    wait_stopped(what);
    if (rx_available[link] != 0 || rx_held[link] != rx_depth[link])
      fail($sformatf("%s: the slice sent %0d flits on %0d credits", what, rx_held[link], rx_depth[link]));
    release_hold(link);
    wait_idle(what);
  endtask

  // Wait until no flit has left the slice for a while
  task automatic wait_stopped(string what, int quiet = 80);
    longint start = cycle;
    while (cycle - rx_last_flit < quiet || cycle - start < quiet) begin
      @(posedge core_clk);
      if (cycle - start > 5000) begin
        fail($sformatf("%s: the slice never stopped sending", what));
        break;
      end
    end
  endtask

  function automatic void reset_knobs();
    traffic_on = 0;
    traffic_rate = 0;
    reject_rate = 0;
    bank_rotation = 0;
    reserved_random = 0;
    idle_garbage = 0;
    merge_acks = 50;
    llc_slow = 0;
    llc_error_rate = 0;
    llc_pair_ack = 0;
    llc_hold_addr.delete();
    ack_hold = 0;
    log_flits = 0;
    flit_log.delete();
    for (int bank = 0; bank < 8; bank++)
      pool[bank].delete();
    traffic_cores.delete();
    set_delays(3, 3, 0, 3, 0);
  endfunction

  function automatic void fill_pool(int banks[$], int sets, int lines_per_set, int tag_base, int set_base);
    foreach (banks[b])
      for (int s = 0; s < sets; s++)
        for (int l = 0; l < lines_per_set; l++)
          pool[banks[b]].push_back(line_addr(tag_base + l * 3 + b, set_base + s, banks[b]));
  endfunction

  function automatic void use_cores(int first, int count);
    traffic_cores.delete();
    for (int c = 0; c < count; c++)
      traffic_cores.push_back(first + c);
  endfunction

  // Traffic of the first cores and the last two, with random reserved bits and idle flits
  function automatic void noisy_traffic(int cores, int rate, int rejects);
    use_cores(0, cores);
    traffic_cores.push_back(62);
    traffic_cores.push_back(63);
    traffic_rate = rate;
    reject_rate = rejects;
    reserved_random = 1;
    idle_garbage = 1;
  endfunction

  // Random traffic for a number of cycles, then quiet
  task automatic run_traffic(string what, int cycles);
    longint start = requests_sent;
    $display("bench: %s: %0d cycles of random traffic", what, cycles);
    traffic_on = 1;
    wait_cycles(cycles);
    traffic_on = 0;
    wait_idle(what);
    $display("bench: %s: %0d requests, %0d back-invalidations so far", what, requests_sent - start,
             model.backinvs);
  endtask

  // Check the model's reading of a protocol row and what the slice did for it
  function automatic void row(int ticket, string name, bit inv, bit [63:0] mask, bit owner, bit fwd, int gnt);
    dir_txn t;
    if (!sent_txn.exists(ticket)) begin
      fail($sformatf("%s: request never sent", name));
      return;
    end
    t = sent_txn[ticket];
    if (t.exp_inv != inv || (inv && (t.exp_mask != mask || t.exp_owner_inv != owner)) || t.exp_fwd != fwd ||
        t.exp_gnt != gnt)
      fail($sformatf("%s: bench expected inv %0d mask %016h owner %0d fwd %0d grant %0d, model has %0d %016h %0d %0d %0d",
                     name, inv, mask, owner, fwd, gnt, t.exp_inv, t.exp_mask, t.exp_owner_inv, t.exp_fwd,
                     t.exp_gnt));
    if (!t.gnt_seen || t.inv_seen != inv || t.fwd_seen != fwd)
      fail($sformatf("%s: slice sent inv %0d fwd %0d grant %0d", name, t.inv_seen, t.fwd_seen, t.gnt_seen));
  endfunction

  function automatic bit [63:0] cores_mask(int cores[$]);
    bit [63:0] mask = 0;
    foreach (cores[i])
      mask[cores[i]] = 1'b1;
    return mask;
  endfunction

  task automatic one(bit [39:0] addr, int core, int opcode, output int ticket);
    ticket = enqueue(addr, core, opcode);
    wait_idle($sformatf("%s of core %0d", opcode_name(opcode), core));
  endtask

  // Sustained traffic, one request offered per cycle, banks in rotation
  task automatic test_workload();
    int     banks[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    longint start;
    longint accepted;
    int     figure;
    int     window = 4000;
    reset_knobs();
    set_delays(1, 1, 0, 1, 0);
    fill_pool(banks, 16, 10, 24'h100, 0);
    use_cores(0, 64);
    bank_rotation = 1;
    traffic_rate = 100;
    merge_acks = 100;
    $display("bench: workload: warm-up");
    traffic_on = 1;
    wait_cycles(600);
    start = requests_sent;
    $display("bench: workload: measuring over %0d cycles", window);
    wait_cycles(window);
    accepted = requests_sent - start;
    traffic_on = 0;
    wait_idle("workload");
    figure = int'(accepted * 1000 / window);
    $display("bench: workload: %0d requests accepted in %0d cycles, %0d back-invalidations", accepted, window,
             model.backinvs);
    $display("FIGURE requests_per_kcycle %0d", figure);
    if (figure < 990)
      fail($sformatf("workload: %0d requests per 1000 cycles, the specification's limit is 990", figure));
    check_registers("workload");
  endtask

  // Lone GetM to a shared line, with and without a tag write due in its lookup cycle
  task automatic test_latency();
    int     worst = 0;
    int     latency;
    int     ticket;
    int     earlier;
    bit [39:0] addr;
    dir_txn t;
    reset_knobs();
    set_delays(2, 2, 0, 2, 0);
    for (int bank = 0; bank < 8; bank++)
      for (int phase = 0; phase < 2; phase++) begin
        addr = line_addr(24'h200 + bank * 2 + phase, 20 + phase, bank);
        share_line(addr, '{1, 2});
        wait_idle("latency setup");
        wait_cycles(8);
        if (phase == 1) begin
          earlier = enqueue(line_addr(24'h300 + bank, 40, bank), 9, OP_PUTS, cycle + 2);
          ticket = enqueue(addr, 3, OP_GETM, cycle + 4);
        end else begin
          earlier = 0;
          ticket = enqueue(addr, 3, OP_GETM, cycle + 2);
        end
        wait_idle("latency");
        row(ticket, "latency GetM", 1, cores_mask('{1, 2}), 0, 1, GNT_M);
        t = sent_txn[ticket];
        if (phase == 1 && sent_cycle[ticket] - sent_cycle[earlier] != 2)
          fail($sformatf("latency: the earlier request left %0d cycles ahead", sent_cycle[ticket] - sent_cycle[earlier]));
        latency = int'(t.inv_cycle - t.arrival);
        $display("bench: latency: bank %0d, %s tag write due: %0d cycles", bank, phase ? "with" : "no", latency);
        if (latency > worst)
          worst = latency;
        if (latency > 10)
          fail($sformatf("latency: bank %0d takes %0d cycles from request to invalidation", bank, latency));
      end

    // Other transactions of the bank wait on the LLC while the pipeline stays free
    for (int bank = 0; bank < 8; bank++) begin
      addr = line_addr(24'h280 + bank, 30, bank);
      share_line(addr, '{1, 2});
      wait_idle("latency setup");
      for (int j = 0; j < 3; j++) begin
        llc_hold_addr.push_back(line_addr(24'h260 + bank * 4 + j, 26 + j, bank));
        earlier = enqueue(llc_hold_addr[j], 10 + j, OP_GETS);
      end
      while (!(sent_txn.exists(earlier) && sent_txn[earlier].fwd_seen))
        @(posedge core_clk);
      wait_cycles(12);
      ticket = enqueue(addr, 3, OP_GETM, cycle + 2);
      while (!granted(ticket))
        @(posedge core_clk);
      t = sent_txn[ticket];
      latency = int'(t.inv_cycle - t.arrival);
      $display("bench: latency: bank %0d, three reads in flight: %0d cycles", bank, latency);
      if (latency > worst)
        worst = latency;
      if (!t.inv_seen || latency > 10)
        fail($sformatf("latency: bank %0d takes %0d cycles with other entries in flight", bank, latency));
      release_reads("latency with reads in flight", 5000);
    end
    $display("FIGURE invalidation_latency_cycles %0d", worst);

    // Two requests of one bank to different sets in adjacent cycles
    for (int bank = 0; bank < 8; bank++) begin
      addr = line_addr(24'h240 + bank, 24, bank);
      share_line(addr, '{1, 2});
      share_line(line_addr(24'h248 + bank, 25, bank), '{4, 5});
      wait_idle("adjacent setup");
      wait_cycles(8);
      earlier = enqueue(addr, 3, OP_GETM, cycle + 2);
      ticket = enqueue(line_addr(24'h248 + bank, 25, bank), 6, OP_GETM, cycle + 3);
      wait_idle("adjacent GetM");
      if (sent_cycle[ticket] - sent_cycle[earlier] != 1)
        fail("latency: the bench could not send two requests in adjacent cycles");
      for (int j = 0; j < 2; j++) begin
        t = sent_txn[j == 0 ? earlier : ticket];
        latency = int'(t.inv_cycle - t.arrival);
        if (!t.inv_seen || latency > 10)
          fail($sformatf("latency: bank %0d, request %0d of an adjacent pair takes %0d cycles", bank, j, latency));
      end
      $display("bench: latency: bank %0d, adjacent pair to two sets: %0d and %0d cycles", bank,
               int'(sent_txn[earlier].inv_cycle - sent_txn[earlier].arrival), latency);
    end
    check_registers("latency");
  endtask

  // Every row of the protocol table, then random traffic on a few hot sets
  task automatic test_protocol();
    bit [39:0] a;
    bit [39:0] b;
    bit [39:0] c;
    bit [39:0] lines[$];
    int        k;
    int        k2;
    int        previous;
    int        banks[$];
    reset_knobs();
    set_delays(3, 3, 0, 4, 1);

    $display("bench: protocol: GetS and GetM in I, S and M");
    a = line_addr(24'h010, 1, 0);
    one(a, 1, OP_GETS, k);
    row(k, "GetS in I", 0, 0, 0, 1, GNT_S);
    one(a, 2, OP_GETS, k);
    row(k, "GetS in S", 0, 0, 0, 1, GNT_S);
    one(a, 3, OP_GETM, k);
    row(k, "GetM in S from a non-sharer", 1, cores_mask('{1, 2}), 0, 1, GNT_M);
    one(a, 4, OP_GETS, k);
    row(k, "GetS in M of another owner", 1, cores_mask('{3}), 1, 1, GNT_S);
    b = line_addr(24'h011, 2, 1);
    one(b, 63, OP_GETM, k);
    row(k, "GetM in I", 0, 0, 0, 1, GNT_M);
    one(b, 0, OP_GETM, k);
    row(k, "GetM in M of another owner", 1, cores_mask('{63}), 1, 1, GNT_M);
    one(b, 0, OP_GETS, k);
    row(k, "GetS in M of the same owner", 0, 0, 0, 1, GNT_S);
    c = line_addr(24'h012, 3, 2);
    one(c, 5, OP_GETM, k);
    one(c, 5, OP_GETM, k);
    row(k, "GetM in M of the same owner", 0, 0, 0, 1, GNT_M);

    $display("bench: protocol: upgrades");
    a = line_addr(24'h013, 4, 3);
    one(a, 6, OP_GETS, k);
    one(a, 6, OP_GETM, k);
    row(k, "GetM in S from the only sharer", 0, 0, 0, 0, GNT_M);
    a = line_addr(24'h014, 5, 4);
    share_line(a, '{7, 8, 62});
    wait_idle("upgrade setup");
    one(a, 7, OP_GETM, k);
    row(k, "GetM in S from a sharer with others", 1, cores_mask('{8, 62}), 0, 0, GNT_M);

    $display("bench: protocol: puts");
    a = line_addr(24'h015, 6, 5);
    share_line(a, '{9, 10});
    wait_idle("put setup");
    one(a, 9, OP_PUTS, k);
    row(k, "PutS of a sharer", 0, 0, 0, 0, GNT_PUT);
    one(a, 11, OP_GETM, k);
    row(k, "GetM after PutS", 1, cores_mask('{10}), 0, 1, GNT_M);
    a = line_addr(24'h016, 7, 6);
    one(a, 12, OP_GETS, k);
    one(a, 12, OP_PUTS, k);
    row(k, "PutS of the last sharer", 0, 0, 0, 0, GNT_PUT);
    one(a, 13, OP_GETM, k);
    row(k, "GetM after the last PutS", 0, 0, 0, 1, GNT_M);
    a = line_addr(24'h017, 8, 7);
    one(a, 14, OP_GETM, k);
    one(a, 14, OP_PUTM, k);
    row(k, "PutM of the owner", 0, 0, 0, 0, GNT_PUT);
    one(a, 15, OP_GETS, k);
    row(k, "GetS after PutM", 0, 0, 0, 1, GNT_S);

    $display("bench: protocol: puts from cores the line does not list");
    one(line_addr(24'h018, 9, 0), 20, OP_PUTS, k);
    row(k, "PutS in I", 0, 0, 0, 0, GNT_PUT);
    a = line_addr(24'h010, 1, 0);
    one(a, 20, OP_PUTM, k);
    row(k, "PutM in S", 0, 0, 0, 0, GNT_PUT);
    one(b, 21, OP_PUTS, k);
    row(k, "PutS in S from a non-sharer", 0, 0, 0, 0, GNT_PUT);
    one(c, 23, OP_PUTM, k);
    row(k, "PutM in M from a non-owner", 0, 0, 0, 0, GNT_PUT);
    one(a, 22, OP_GETM, k);
    row(k, "GetM after stale puts", 1, cores_mask('{4}), 0, 1, GNT_M);
    one(c, 24, OP_GETS, k);
    row(k, "GetS after a stale PutM", 1, cores_mask('{5}), 1, 1, GNT_S);

    $display("bench: protocol: puts that cross invalidations");
    a = line_addr(24'h019, 10, 1);
    one(a, 24, OP_GETM, k);
    k = enqueue(a, 25, OP_GETS, cycle + 2);
    k2 = enqueue(a, 24, OP_PUTM, cycle + 3);
    wait_idle("PutM crossing");
    row(k, "GetS ahead of the owner's PutM", 1, cores_mask('{24}), 1, 1, GNT_S);
    row(k2, "PutM that crossed an invalidation", 0, 0, 0, 0, GNT_PUT);
    one(a, 26, OP_GETM, k);
    row(k, "GetM after a crossed PutM", 1, cores_mask('{25}), 0, 1, GNT_M);
    a = line_addr(24'h01a, 11, 2);
    share_line(a, '{27, 28});
    wait_idle("PutS crossing setup");
    k = enqueue(a, 29, OP_GETM, cycle + 2);
    k2 = enqueue(a, 27, OP_PUTS, cycle + 3);
    wait_idle("PutS crossing");
    row(k, "GetM ahead of a sharer's PutS", 1, cores_mask('{27, 28}), 0, 1, GNT_M);
    row(k2, "PutS that crossed an invalidation", 0, 0, 0, 0, GNT_PUT);

    $display("bench: protocol: back-invalidation of a victim that the requester shares");
    lines.delete();
    for (int i = 0; i < 8; i++)
      lines.push_back(line_addr(24'h020 + i, 12, 3));
    foreach (lines[i])
      share_line(lines[i], '{30, 61});
    wait_idle("full set of shared lines");
    previous = model.backinvs;
    one(line_addr(24'h028, 12, 3), 30, OP_GETS, k);
    row(k, "GetS miss to a full set", 0, 0, 0, 1, GNT_S);
    if (model.backinvs != previous + 1 || !sent_txn[k].needs_evict)
      fail("GetS miss to a full set: expected one back-invalidation");

    $display("bench: protocol: write miss to a full set of owned lines");
    lines.delete();
    for (int i = 0; i < 8; i++) begin
      lines.push_back(line_addr(24'h030 + i, 13, 4));
      send(lines[i], 32, OP_GETM);
    end
    wait_idle("full set of owned lines");
    previous = model.backinvs;
    one(line_addr(24'h038, 13, 4), 33, OP_GETM, k);
    row(k, "GetM miss to a full set", 0, 0, 0, 1, GNT_M);
    if (model.backinvs != previous + 1)
      fail("GetM miss to a full set: expected one back-invalidation");
    foreach (lines[i])
      one(lines[i], 34, OP_GETS, k);

    $display("bench: protocol: ack and completion in one cycle");
    a = line_addr(24'h040, 14, 5);
    share_line(a, '{40, 41, 42});
    wait_idle("paired setup");
    llc_pair_ack = 1;
    merge_acks = 0;
    one(a, 43, OP_GETM, k);
    row(k, "GetM with ack and completion together", 1, cores_mask('{40, 41, 42}), 0, 1, GNT_M);
    if (paired_cpls == 0)
      fail("the last ack and the completion were never sent in one cycle");
    llc_pair_ack = 0;

    $display("bench: protocol: split acks of a wide invalidation");
    a = line_addr(24'h041, 15, 6);
    share_line(a, '{44, 45, 46, 47, 48, 49, 0, 63});
    wait_idle("wide setup");
    one(a, 50, OP_GETM, k);
    row(k, "GetM with eight sharers", 1, cores_mask('{44, 45, 46, 47, 48, 49, 0, 63}), 0, 1, GNT_M);
    merge_acks = 50;

    $display("bench: protocol: one line requested back to back");
    a = line_addr(24'h042, 16, 7);
    k = enqueue(a, 35, OP_GETM, cycle + 2);
    void'(enqueue(a, 36, OP_GETM, cycle + 3));
    k2 = enqueue(a, 37, OP_GETS, cycle + 4);
    wait_idle("chain");
    row(k2, "GetS at the end of a chain", 1, cores_mask('{36}), 1, 1, GNT_S);

    $display("bench: protocol: reserved opcodes and other slices");
    for (int op = 4; op < 8; op++) begin
      k = enqueue_raw(line_addr(24'h010, 1, 0), 51 + op, op);
      wait_idle("reserved opcode");
      row(k, "reserved opcode", 0, 0, 0, 0, GNT_ERROR);
    end
    k = enqueue_raw(line_addr(24'h010, 1, 0) ^ 40'h10, 52, OP_GETM);
    wait_idle("other slice");
    row(k, "request for another slice", 0, 0, 0, 0, GNT_ERROR);
    check_registers("protocol directed");

    $display("bench: protocol: random traffic on hot sets");
    banks = '{2, 5};
    fill_pool(banks, 3, 11, 24'h080, 30);
    noisy_traffic(6, 60, 3);
    set_delays(8, 6, 0, 10, 3);
    run_traffic("protocol", 3000);
    $display("bench: protocol: %0d invalidations, %0d forwards, %0d grants", model.invalidations,
             model.forwards, model.grants);
    check_registers("protocol");
  endtask

  // Wait until a condition on the model holds, for the slow-LLC cases
  task automatic wait_backinvs(int target, string what, int timeout = 3000);
    longint start = cycle;
    while (model.backinvs < target) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: %0d of %0d back-invalidations after %0d cycles", what, model.backinvs, target,
                       timeout));
        break;
      end
    end
  endtask

  // Hold some reads of the bank so that the next entries are used
  task automatic hold_fillers(int bank, int count, int tag_base, int set_base);
    int k;
    for (int j = 0; j < count; j++) begin
      llc_hold_addr.push_back(line_addr(tag_base + bank * 16 + j, set_base + j, bank));
      k = enqueue(llc_hold_addr[llc_hold_addr.size() - 1], 12, OP_GETS);
    end
    if (count > 0)
      while (!(sent_txn.exists(k) && sent_txn[k].fwd_seen))
        @(posedge core_clk);
  endtask

  // A hit waits on a slow LLC while eight misses to its full set take victims
  task automatic held_hit_and_misses(int bank, int fillers);
    bit [39:0] lines[$];
    bit [39:0] hit;
    int        k;
    int        previous;
    $display("bench: hazards: bank %0d, a hit in entry %0d on a slow LLC and eight misses to its set", bank,
             fillers);
    fill_set(lines, 24'h420, 8'ha0 + bank, bank, "full set");
    hold_fillers(bank, fillers, 24'h4a0, 8'hb0);
    hit = lines[(bank + 5) % 8];
    llc_hold_addr.push_back(hit);
    k = enqueue(hit, 2, OP_GETS);
    while (!(sent_txn.exists(k) && sent_txn[k].fwd_seen))
      @(posedge core_clk);
    previous = model.backinvs;
    for (int i = 0; i < 8; i++)
      void'(enqueue(line_addr(24'h428 + i, 8'ha0 + bank, bank), 3 + i, OP_GETS));
    wait_backinvs(previous + 8, "misses around a held way");
    if (sent_txn[k].gnt_seen)
      fail("the held hit was granted before its completion");
    release_reads("held hit", 5000);
    row(k, "GetS hit on a slow LLC", 0, 0, 0, 1, GNT_S);
    one(hit, 11, OP_GETM, k);
    row(k, "GetM on the held line", 1, cores_mask('{1, 2}), 0, 1, GNT_M);
  endtask

  // Wait until the slice has taken no request for a number of cycles
  task automatic wait_intake_stops(int quiet = 150);
    longint last_count = requests_sent;
    longint last_change = cycle;
    while (cycle - last_change < quiet) begin
      @(posedge core_clk);
      if (requests_sent != last_count) begin
        last_count = requests_sent;
        last_change = cycle;
      end
    end
  endtask

  // Nine misses to one set and a full table take every entry but the kept one, the slots and the buffer
  task automatic full_table(int bank);
    int     entries = model.entries;
    int     other;
    int     forwards_before = int'(model.forwards);
    longint sent_before = requests_sent;
    int     accepted;
    $display("bench: hazards: bank %0d, nine misses to one set and a full table of %0d entries", bank, entries);
    llc_slow = 1;
    for (int i = 0; i < 9; i++)
      send(line_addr(24'h430 + i, 40, bank), 1 + i, OP_GETS);
    for (int i = 0; i < entries - 10 + 11; i++)
      send(line_addr(24'h440 + i, 41 + i / 2, bank), 20 + i % 40, OP_GETS);
    other = enqueue(line_addr(24'h4f0, 42, (bank + 1) % 8), 60, OP_PUTS);
    for (int i = 0; i < 2; i++)
      send(line_addr(24'h470 + i, 56 + i, bank), 61 + i, OP_GETS);
    wait_intake_stops();
    accepted = int'(requests_sent - sent_before);
    if (accepted != entries - 1 + 12)
      fail($sformatf("full table: the slice took %0d requests, expected %0d (%0d entries less the kept one, 4 slots and 8 buffer places)",
                     accepted, entries - 1 + 12, entries));
    if (!sent_txn.exists(other) || sent_txn[other].gnt_seen)
      fail("full table: a request to another bank passed the stalled buffer head");
    if (int'(model.forwards) - forwards_before != entries - 2)
      fail($sformatf("full table: %0d reads to core, expected %0d", int'(model.forwards) - forwards_before,
                     entries - 2));
    llc_slow = 0;
    llc_release(0, 1);
    wait_idle("full table", 10000);
  endtask

  // A chain of requests to one line behind a head that waits on the LLC
  task automatic held_chain(int bank, int fillers);
    bit [39:0] addr = line_addr(24'h4e0 + bank, 8'hd0, bank);
    int        head;
    int        cores[$] = '{21, 22, 23, 24, 25, 26};
    int        opcodes[$] = '{OP_GETS, OP_GETM, OP_GETS, OP_GETS, OP_GETM, OP_GETS};
    $display("bench: hazards: bank %0d, a chain of six behind a held head in entry %0d", bank, fillers);
    hold_fillers(bank, fillers, 24'h4c0, 8'hc0);
    llc_hold_addr.push_back(addr);
    head = enqueue(addr, 20, OP_GETM);
    while (!(sent_txn.exists(head) && sent_txn[head].fwd_seen))
      @(posedge core_clk);
    foreach (cores[i])
      void'(enqueue(addr, cores[i], opcodes[i]));
    wait_cycles(60);
    release_reads("held chain", 5000);
    row(head, "GetM at the head of a chain", 0, 0, 0, 1, GNT_M);
  endtask

  // Requests that wait behind an entry that ends in its own lookup or in a tag clear
  task automatic immediate_heads(int bank);
    bit [39:0] shared = line_addr(24'h580 + bank, 8'hf0, bank);
    bit [39:0] upgraded = line_addr(24'h588 + bank, 8'hf1, bank);
    bit [39:0] owned = line_addr(24'h590 + bank, 8'hf2, bank);
    int        k;
    int        k2;
    $display("bench: hazards: bank %0d, requests behind a PutS, an upgrade and a PutM", bank);
    one(shared, 1, OP_GETS, k);
    k = enqueue(shared, 1, OP_PUTS, cycle + 2);
    k2 = enqueue(shared, 2, OP_GETS, cycle + 3);
    wait_idle("GetS behind the last PutS");
    row(k2, "GetS behind the last PutS", 0, 0, 0, 1, GNT_S);
    one(upgraded, 3, OP_GETS, k);
    k = enqueue(upgraded, 3, OP_GETM, cycle + 2);
    k2 = enqueue(upgraded, 4, OP_GETS, cycle + 3);
    wait_idle("GetS behind an upgrade");
    row(k, "upgrade of the only sharer", 0, 0, 0, 0, GNT_M);
    row(k2, "GetS behind an upgrade", 1, cores_mask('{3}), 1, 1, GNT_S);
    one(owned, 5, OP_GETM, k);
    k = enqueue(owned, 5, OP_PUTM, cycle + 2);
    k2 = enqueue(owned, 6, OP_GETM, cycle + 3);
    wait_idle("GetM behind a PutM");
    row(k2, "GetM behind a PutM", 0, 0, 0, 1, GNT_M);
  endtask

  // Hold one link, send a burst from one bank over four sets, and check that the bank uses every credit
  task automatic one_bank_held_link(int bank, int link, int count, int tag_base, int set_base, int core,
                                    int opcode);
    string what = {"one bank, ", rx_name(link), "s"};
    rx_hold[link] = 1;
    for (int i = 0; i < count; i++)
      send(line_addr(tag_base + i, set_base + i % 4, bank), core, opcode);
    wait_stopped(what);
    if (rx_available[link] != 0)
      fail($sformatf("bank %0d stopped with %0d %s credits unused", bank, rx_available[link], rx_name(link)));
    release_hold(link);
    wait_idle(what);
  endtask

  // One bank fills its own output queue against each held link in turn
  task automatic one_bank_held_links(int bank);
    $display("bench: hazards: bank %0d alone against each held link", bank);
    for (int i = 0; i < 10; i++)
      send(line_addr(24'h5a0 + i, 8'hf4 + i % 4, bank), 1, OP_GETS);
    wait_idle("one bank setup");
    one_bank_held_link(bank, INV, 10, 24'h5a0, 8'hf4, 2, OP_GETM);
    one_bank_held_link(bank, GNT, 12, 24'h5b0, 8'hf8, 3, OP_PUTS);
    one_bank_held_link(bank, FWD, 12, 24'h5c0, 8'hfc, 4, OP_GETS);
  endtask

  // A put needs no way, so it is answered while every way of its set is held
  task automatic put_in_held_set(int bank);
    bit [39:0] lines[$];
    int        k;
    int        miss;
    int        previous;
    $display("bench: hazards: bank %0d, puts to a full set and to a set whose ways are all held", bank);
    for (int i = 0; i < 10; i++)
      lines.push_back(line_addr(24'h5e0 + i, 8'h90, bank));
    for (int i = 0; i < 8; i++)
      send(lines[i], 1, OP_GETS);
    wait_idle("full set for puts");
    previous = model.backinvs;
    one(lines[8], 9, OP_PUTS, k);
    if (model.backinvs != previous)
      fail("a PutS to an untracked line of a full set evicted a line");
    for (int i = 0; i < 8; i++) begin
      llc_hold_addr.push_back(lines[i]);
      k = enqueue(lines[i], 2, OP_GETS);
    end
    while (!(sent_txn.exists(k) && sent_txn[k].fwd_seen))
      @(posedge core_clk);
    k = enqueue(lines[8], 9, OP_PUTM);
    miss = enqueue(lines[9], 10, OP_GETS);
    wait_cycles(200);
    if (!sent_txn.exists(k) || !sent_txn[k].gnt_seen)
      fail("a put to a set with every way held was not answered");
    if (!sent_txn.exists(miss) || sent_txn[miss].gnt_seen || sent_txn[miss].fwd_seen)
      fail("a miss to a set with every way held did not wait");
    release_reads("held set", 5000);
    row(miss, "GetS miss that waited for a way", 0, 0, 0, 1, GNT_S);
  endtask

  // Requests that end in their own lookup, many times the table size in every bank
  task automatic entries_return();
    int count = 2 * model.entries;
    $display("bench: hazards: %0d put acks and upgrades in every bank", count);
    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < count; i++)
        send(line_addr(24'h500 + i, 8'he0 + i % 8, bank), 30 + i % 8, OP_PUTS);
    wait_idle("put acks");
    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < model.entries; i++)
        send(line_addr(24'h540 + i, 8'he8 + i % 8, bank), 31, OP_GETS);
    wait_idle("upgrade setup");
    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < model.entries; i++)
        send(line_addr(24'h540 + i, 8'he8 + i % 8, bank), 31, OP_GETM);
    wait_idle("upgrades");
  endtask

  task automatic test_hazards();
    bit [39:0] lines[$];
    bit [39:0] hit;
    int        k;
    int        k2;
    int        tickets_list[$];
    int        previous;
    longint    start;
    reset_knobs();
    set_delays(3, 2, 0, 3, 0);

    $display("bench: hazards: requests to one bank in adjacent cycles");
    start = cycle + 2;
    tickets_list.delete();
    for (int i = 0; i < 3; i++)
      tickets_list.push_back(enqueue(line_addr(24'h400 + i, 10 + i, 2), 1 + i, OP_GETS, start + i));
    wait_idle("adjacent requests");
    for (int i = 0; i < 3; i++)
      if (sent_cycle[tickets_list[i]] != start + i)
        fail("adjacent requests: the bench could not send them in adjacent cycles");
    hit = line_addr(24'h403, 13, 2);
    start = cycle + 2;
    k = enqueue(hit, 4, OP_GETM, start);
    void'(enqueue(hit, 5, OP_GETM, start + 1));
    k2 = enqueue(hit, 6, OP_GETS, start + 2);
    wait_idle("one line in adjacent cycles");
    row(k2, "GetS behind two GetM", 1, cores_mask('{5}), 1, 1, GNT_S);

    $display("bench: hazards: one set requested back to back");
    lines.delete();
    start = cycle + 2;
    for (int i = 0; i < 8; i++) begin
      lines.push_back(line_addr(24'h410 + i, 20, 3));
      void'(enqueue(lines[i], 1 + i, OP_GETS, start + i));
    end
    wait_idle("eight misses to one set");
    previous = model.backinvs;
    if (previous != 0)
      fail("eight misses to an empty set evicted a line");
    lines.push_back(line_addr(24'h418, 20, 3));
    one(lines[8], 9, OP_GETS, k);
    if (model.backinvs != previous + 1)
      fail("the ninth miss to a set did not evict exactly one line");
    foreach (lines[i])
      one(lines[i], 10, OP_GETM, k);
    start = cycle + 2;
    k = enqueue(lines[8], 11, OP_GETS, start);
    k2 = enqueue(line_addr(24'h419, 20, 3), 12, OP_GETS, start + 1);
    wait_idle("hit and miss to one set");
    row(k, "GetS hit ahead of a miss", 1, cores_mask('{10}), 1, 1, GNT_S);

    for (int bank = 0; bank < 8; bank++)
      held_hit_and_misses(bank, bank);
    for (int bank = 0; bank < 8; bank++)
      full_table(bank);
    for (int bank = 0; bank < 8; bank++)
      held_chain(bank, (bank * 3) % 8);
    entries_return();
    for (int bank = 0; bank < 8; bank++) begin
      immediate_heads(bank);
      put_in_held_set(bank);
      one_bank_held_links(bank);
    end

    $display("bench: hazards: invalidation credits withheld");
    for (int i = 0; i < 12; i++)
      send(spread_line(i, 24'h600, 60), 1, OP_GETS);
    wait_idle("invalidation setup");
    rx_hold[INV] = 1;
    for (int i = 0; i < 12; i++)
      send(spread_line(i, 24'h600, 60), 2, OP_GETM);
    drain_full_link(INV, "invalidation link");

    $display("bench: hazards: grant credits withheld");
    rx_hold[GNT] = 1;
    for (int i = 0; i < 14; i++)
      void'(enqueue_raw(spread_line(i, 24'h610, 60) ^ 40'h3, 5, OP_GETS));
    for (int i = 0; i < 6; i++)
      send(spread_line(i, 24'h620, 60), 6, OP_PUTS);
    drain_full_link(GNT, "grant link");

    $display("bench: hazards: forward credits withheld");
    rx_hold[FWD] = 1;
    for (int i = 0; i < 14; i++)
      send(spread_line(i, 24'h630, 60), 7, OP_GETS);
    drain_full_link(FWD, "forward link");

    credit_stop_check("hazards", 24'h640, 64, 12);
    check_registers("hazards");
  endtask

  function automatic bit [31:0] capture_value(int bank, int set, int way);
    return 32'h8000_0000 | (32'(bank) << 11) | (32'(set) << 3) | 32'(way);
  endfunction

  task automatic arm_injection(bit double_error, int bank);
    bit [31:0] value = 32'h1 | (32'(double_error) << 1) | (32'(bank) << 2);
    csr_write_register(16'h044, value);
    model.ecc_inject = value;
    csr_expect(16'h044, value, "ECC_INJECT armed");
  endtask

  // Clear a capture register through its RW1C bit 31, in the slice and in the model
  task automatic clear_ecc_capture();
    csr_write_register(16'h028, 32'h8000_0000);
    model.ecc_capture = 0;
  endtask

  task automatic clear_reject_info();
    csr_write_register(16'h038, 32'h8000_0000);
    model.clear_reject();
  endtask

  // A lookup of an injected set; the model learns of the error first
  task automatic lookup_with_error(bit double_error, int bank, int set, bit [39:0] addr, int core, int opcode,
                                   output int ticket);
    model.ecc_event(double_error, 3'(bank), 8'(set), 3'd0);
    ticket = enqueue(addr, core, opcode);
    wait_idle("lookup of an injected set");
  endtask

  // A double error strikes way 0 while core 1 owns its line. The register port can only
  // damage way 0 of a set, so a set whose eight ways are all uncorrectable cannot be made here.
  task automatic owned_line_lost(int bank, int set, int tag_base);
    bit [39:0] owned = line_addr(tag_base, set, bank);
    bit [39:0] shared = line_addr(tag_base + 1, set, bank);
    bit [39:0] other = line_addr(tag_base + 2, set, bank);
    bit [39:0] spare = line_addr(tag_base + 3, set, bank);
    int        k;
    int        previous;
    $display("bench: errors: bank %0d, a double error in the way of a line that core 1 owns", bank);
    log_flits = 1;

    // Put the owned line in way 0 of an empty set and a shared line in way 1
    one(owned, 1, OP_GETM, k);
    row(k, "GetM of the first line of an empty set", 0, 0, 0, 1, GNT_M);
    share_line(shared, '{2, 3});
    wait_idle("shared way beside the owned line");
    one(spare, 6, OP_GETM, k);
    row(k, "GetM of a third line of the set", 0, 0, 0, 1, GNT_M);

    // Flip bits 0 and 1 of way 0 with a put that changes nothing
    arm_injection(1, bank);
    one(shared, 4, OP_PUTS, k);
    row(k, "PutS of a non-sharer that carries the injection", 0, 0, 0, 0, GNT_PUT);
    model.ecc_inject = model.ecc_inject & 32'h1e;
    model.lose_way(owned, 1, owned);
    csr_expect(16'h024, model.ecc_double, "ECC_DOUBLE before the damaged set is looked up");

    flit_log.delete();
    lookup_with_error(1, bank, set, owned, 5, OP_GETS, k);
    row(k, "GetS of the owned line in the uncorrectable way", 0, 0, 0, 0, GNT_ERROR);
    if (find_flit(INV, owned) >= 0)
      fail("the owner of the line in the uncorrectable way was invalidated");
    if (find_flit(FWD, owned) >= 0)
      fail($sformatf("a read to core was sent for the line in the uncorrectable way, whose LLC copy %08h is stale because core 1 holds %08h in M",
                     model.llc_mem[owned], model.golden[owned]));
    csr_expect(16'h024, model.ecc_double, "ECC_DOUBLE after the GetS of the owned line");
    csr_expect(16'h028, capture_value(bank, set, 0), "ECC_CAPTURE of the owned line's way");

    previous = model.backinvs;
    lookup_with_error(1, bank, set, other, 7, OP_GETM, k);
    row(k, "GetM miss to another line of the damaged set", 0, 0, 0, 0, GNT_ERROR);
    csr_expect(16'h024, model.ecc_double, "ECC_DOUBLE after a GetM miss");

    lookup_with_error(1, bank, set, shared, 8, OP_GETS, k);
    row(k, "GetS hit on a healthy way of the damaged set", 0, 0, 0, 1, GNT_S);
    lookup_with_error(1, bank, set, shared, 9, OP_GETM, k);
    row(k, "GetM hit on a healthy way of the damaged set", 1, cores_mask('{2, 3, 8}), 0, 1, GNT_M);
    csr_expect(16'h024, model.ecc_double, "ECC_DOUBLE after hits on a healthy way");

    // Puts need no way, so they are answered as usual
    lookup_with_error(1, bank, set, owned, 1, OP_PUTM, k);
    row(k, "PutM of the line in the uncorrectable way", 0, 0, 0, 0, GNT_PUT);
    lookup_with_error(1, bank, set, owned, 5, OP_GETS, k);
    row(k, "GetS of the lost line after its owner's PutM", 0, 0, 0, 0, GNT_ERROR);

    // The owner's PutM frees way 2 with a tag clear, which is a lookup of the set too
    model.ecc_event(1, 3'(bank), 8'(set), 3'd0);
    lookup_with_error(1, bank, set, spare, 6, OP_PUTM, k);
    row(k, "PutM of the owner of a healthy way", 0, 0, 0, 0, GNT_PUT);
    csr_expect(16'h024, model.ecc_double, "ECC_DOUBLE after a PutM and its tag clear");
    lookup_with_error(1, bank, set, spare, 10, OP_GETS, k);
    row(k, "GetS miss to a damaged set with a free way", 0, 0, 0, 0, GNT_ERROR);
    if (model.backinvs != previous)
      fail("a miss to a set with an uncorrectable way evicted a line");
    csr_expect(16'h024, model.ecc_double, "ECC_DOUBLE after every lookup of the damaged set");
    csr_expect(16'h020, model.ecc_single, "ECC_SINGLE after the damaged set");
    clear_ecc_capture();
    log_flits = 0;
    check_registers("owned line lost");
  endtask

  // The set of owned_line_lost after a core reset
  task automatic owned_set_after_reset(int bank, int set, int tag_base);
    int k;
    $display("bench: errors: bank %0d, the damaged set after core reset", bank);
    one(line_addr(tag_base, set, bank), 5, OP_GETS, k);
    row(k, "GetS of the once-owned line after core reset", 0, 0, 0, 1, GNT_S);
    one(line_addr(tag_base + 2, set, bank), 7, OP_GETM, k);
    row(k, "GetM miss after core reset", 0, 0, 0, 1, GNT_M);
    for (int i = 3; i < 9; i++)
      send(line_addr(tag_base + i, set, bank), 1, OP_GETS);
    wait_idle("damaged set refilled");
    one(line_addr(tag_base + 9, set, bank), 2, OP_GETS, k);
    row(k, "GetS miss to the refilled set", 0, 0, 0, 1, GNT_S);
    if (!sent_txn[k].needs_evict)
      fail("the ninth line of the set after core reset took no victim");
    csr_expect(16'h024, 32'h0, "ECC_DOUBLE after core reset and the refill");
  endtask

  task automatic test_errors();
    bit [39:0] way0;
    bit [39:0] alias_addr;
    bit [39:0] lines[$];
    int        k;
    int        previous;
    reset_knobs();
    set_delays(2, 2, 0, 3, 0);

    $display("bench: errors: single tag error in bank 3");
    way0 = line_addr(24'h800, 50, 3);
    one(way0, 1, OP_GETS, k);
    csr_expect(16'h044, 32'h0, "ECC_INJECT after reset");
    arm_injection(0, 3);
    k = enqueue_raw(way0 ^ 40'h2, 5, OP_GETS);
    wait_idle("rejected request to an armed bank");
    csr_expect(16'h044, 32'h0d, "ECC_INJECT after a rejected request");
    one(way0, 2, OP_GETS, k);
    model.ecc_inject = 32'h0c;
    csr_expect(16'h044, 32'h0c, "ECC_INJECT after the injection was taken");
    csr_expect(16'h020, 32'h0, "ECC_SINGLE before the next lookup");
    lookup_with_error(0, 3, 50, way0, 3, OP_GETS, k);
    row(k, "GetS hit on a corrected way", 0, 0, 0, 1, GNT_S);
    csr_expect(16'h020, 32'h1, "ECC_SINGLE after the corrected lookup");
    csr_expect(16'h024, 32'h0, "ECC_DOUBLE after a single error");
    csr_expect(16'h028, 32'h0, "ECC_CAPTURE after a single error");
    one(way0, 4, OP_GETS, k);
    csr_expect(16'h020, 32'h1, "ECC_SINGLE after the corrected write-back");
    one(way0, 5, OP_GETM, k);
    row(k, "GetM on the corrected line", 1, cores_mask('{1, 2, 3, 4}), 0, 1, GNT_M);

    owned_line_lost(7, 8'h6c, 24'h1100);

    $display("bench: errors: double tag error in bank 6");
    way0 = line_addr(24'h900, 60, 6);
    share_line(way0, '{1, 2});
    wait_idle("double error setup");
    arm_injection(1, 6);
    one(way0, 9, OP_PUTS, k);
    row(k, "PutS that carries the injection", 0, 0, 0, 0, GNT_PUT);
    model.ecc_inject = 32'h1a;
    csr_expect(16'h044, 32'h1a, "ECC_INJECT after a double injection");
    lines.delete();
    for (int i = 1; i < 8; i++)
      lines.push_back(line_addr(24'h900 + i, 60, 6));
    model.lose_way(way0, 1, way0);
    lookup_with_error(1, 6, 60, lines[0], 3, OP_GETS, k);
    row(k, "GetS miss after a double error", 0, 0, 0, 0, GNT_ERROR);
    csr_expect(16'h024, model.ecc_double, "ECC_DOUBLE after the first detection in bank 6");
    csr_expect(16'h028, capture_value(6, 60, 0), "ECC_CAPTURE of the first double error after a clear");
    lookup_with_error(1, 6, 60, way0, 4, OP_GETM, k);
    row(k, "GetM to the line of the uncorrectable way", 0, 0, 0, 0, GNT_ERROR);
    previous = model.backinvs;
    for (int i = 1; i < 7; i++)
      lookup_with_error(1, 6, 60, lines[i], 5, OP_GETS, k);
    row(k, "seventh miss to a set with an uncorrectable way", 0, 0, 0, 0, GNT_ERROR);
    if (model.backinvs != previous)
      fail("a miss to a set with an uncorrectable way evicted a line");
    csr_expect(16'h024, model.ecc_double, "ECC_DOUBLE after every lookup of the set");
    csr_expect(16'h020, 32'h1, "ECC_SINGLE during double errors");

    $display("bench: errors: a second double error while the capture is valid");
    way0 = line_addr(24'ha00, 70, 1);
    one(way0, 1, OP_GETS, k);
    arm_injection(1, 1);
    one(way0, 2, OP_GETS, k);
    model.ecc_inject = 32'h06;
    model.lose_way(way0, 1, way0);
    lookup_with_error(1, 1, 70, line_addr(24'ha01, 70, 1), 3, OP_GETS, k);
    csr_expect(16'h028, capture_value(6, 60, 0), "ECC_CAPTURE keeps the first error");
    csr_write_register(16'h028, 32'h7fff_ffff);
    csr_expect(16'h028, capture_value(6, 60, 0), "ECC_CAPTURE after writing 0 to bit 31");
    clear_ecc_capture();
    csr_expect(16'h028, 32'h0, "ECC_CAPTURE after the clear");
    lookup_with_error(1, 1, 70, line_addr(24'ha02, 70, 1), 4, OP_GETS, k);
    csr_expect(16'h028, capture_value(1, 70, 0), "ECC_CAPTURE of the next error");
    csr_expect(16'h024, model.ecc_double, "ECC_DOUBLE");

    $display("bench: errors: an injection written back unarmed");
    csr_write_register(16'h044, 32'h1 | (32'd5 << 2));
    csr_write_register(16'h044, 32'd5 << 2);
    model.ecc_inject = 32'd5 << 2;
    way0 = line_addr(24'hb80, 90, 5);
    one(way0, 1, OP_GETS, k);
    one(way0, 2, OP_GETS, k);
    csr_expect(16'h020, 32'h1, "ECC_SINGLE after a disarmed injection");
    csr_expect(16'h044, 32'd5 << 2, "ECC_INJECT after disarming");

    $display("bench: errors: a request for another slice that aliases a shared line");
    way0 = line_addr(24'hb00, 80, 2);
    share_line(way0, '{1, 2});
    wait_idle("alias setup");
    clear_reject_info();
    alias_addr = {way0[39:5], slice_id ^ 5'h10};
    k = enqueue_raw(alias_addr, 3, OP_GETM);
    wait_idle("alias GetM");
    row(k, "GetM for another slice", 0, 0, 0, 0, GNT_ERROR);
    csr_expect(16'h030, model.rejects, "REJECTS");
    csr_expect(16'h034, alias_addr[31:0], "REJECT_ADDRESS");
    csr_expect(16'h038, 32'h8000_0000 | (32'd1 << 16) | (32'd3 << 8) | 32'(alias_addr[39:32]), "REJECT_INFO");
    k = enqueue_raw(way0, 5, 6);
    wait_idle("reserved opcode");
    row(k, "reserved opcode 6", 0, 0, 0, 0, GNT_ERROR);
    csr_expect(16'h030, model.rejects, "REJECTS after a reserved opcode");
    csr_expect(16'h038, model.reject_info, "REJECT_INFO keeps the first reject");
    csr_write_register(16'h038, 32'h7fff_ffff);
    csr_expect(16'h038, model.reject_info, "REJECT_INFO after writing 0 to bit 31");
    clear_reject_info();
    csr_expect(16'h038, 32'h0, "REJECT_INFO after the clear");
    csr_expect(16'h034, 32'h0, "REJECT_ADDRESS after the clear");
    one(way0, 4, OP_GETM, k);
    row(k, "GetM on the aliased line", 1, cores_mask('{1, 2}), 0, 1, GNT_M);

    $display("bench: errors: a request for another slice that aliases an owned line");
    alias_addr = {way0[39:5], slice_id ^ 5'h01};
    k = enqueue_raw(alias_addr, 7, OP_GETS);
    wait_idle("alias GetS");
    row(k, "GetS for another slice", 0, 0, 0, 0, GNT_ERROR);
    csr_expect(16'h034, alias_addr[31:0], "REJECT_ADDRESS of the next reject");
    csr_expect(16'h038, 32'h8000_0000 | (32'd7 << 8) | 32'(alias_addr[39:32]), "REJECT_INFO of the next reject");
    one(way0, 8, OP_GETS, k);
    row(k, "GetS on the owned line", 1, cores_mask('{4}), 1, 1, GNT_S);
    check_registers("errors");

    $display("bench: errors: an error in every bank, on sets of varied index bits");
    clear_ecc_capture();
    for (int bank = 0; bank < 8; bank++) begin
      int        set = int'(8'ha5 ^ 8'(bank * 8'h3b));
      bit        double_error = bank % 2 == 1 || bank == 4;
      bit [39:0] first = line_addr(24'he00 + bank, set, bank);
      one(first, 1, OP_GETS, k);
      arm_injection(double_error, bank);
      one(first, 2, OP_GETS, k);
      model.ecc_inject = model.ecc_inject & 32'h1e;
      if (double_error) begin
        model.lose_way(first, 1, first);
        lookup_with_error(1, bank, set, line_addr(24'he10 + bank, set, bank), 3, OP_GETS, k);
        csr_expect(16'h028, capture_value(bank, set, 0), $sformatf("ECC_CAPTURE of bank %0d", bank));
        clear_ecc_capture();
      end else begin
        lookup_with_error(0, bank, set, first, 3, OP_GETS, k);
        row(k, "GetS hit on a corrected way", 0, 0, 0, 1, GNT_S);
      end
      csr_expect(16'h020, model.ecc_single, $sformatf("ECC_SINGLE after bank %0d", bank));
      csr_expect(16'h024, model.ecc_double, $sformatf("ECC_DOUBLE after bank %0d", bank));
    end

    $display("bench: errors: a double error in bank 0 and the tag that its flipped bits spell");
    way0 = line_addr(24'hd40, 33, 0);
    alias_addr = line_addr(24'hd40 ^ 24'h3, 33, 0);
    share_line(way0, '{1, 2});
    wait_idle("bank 0 double error setup");
    arm_injection(1, 0);
    one(way0, 9, OP_PUTS, k);
    model.ecc_inject = 32'h02;
    model.lose_way(way0, 1, way0);
    lookup_with_error(1, 0, 33, alias_addr, 3, OP_GETM, k);
    row(k, "GetM to the tag of the uncorrectable way", 0, 0, 0, 0, GNT_ERROR);
    csr_expect(16'h028, capture_value(0, 33, 0), "ECC_CAPTURE of bank 0");
    lookup_with_error(1, 0, 33, way0, 4, OP_GETS, k);
    row(k, "GetS to the line lost in the uncorrectable way", 0, 0, 0, 0, GNT_ERROR);
    csr_expect(16'h024, model.ecc_double, "ECC_DOUBLE after bank 0");
    clear_ecc_capture();

    $display("bench: errors: core reset returns the uncorrectable ways");
    core_reset(CORE_RESET_CYCLES, 0, 0);
    wait_links_up("errors reset");
    wait_status_ready("errors reset");
    check_registers("errors after reset");
    previous = model.backinvs;
    for (int i = 0; i < 8; i++)
      send(line_addr(24'hc00 + i, 60, 6), 1 + i, OP_GETS);
    wait_idle("refill after reset");
    if (model.backinvs != previous)
      fail("a set filled after core reset evicted a line");
    owned_set_after_reset(7, 8'h6c, 24'h1100);
    check_registers("errors refill");
  endtask

  // Traffic over every bank from a tag range of its own
  function automatic void reset_traffic(int tag_base, int rate);
    int banks[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    reset_knobs();
    set_delays(2, 2, 0, 3, 1);
    fill_pool(banks, 4, 10, tag_base, 120);
    use_cores(0, 16);
    traffic_rate = rate;
    reject_rate = 2;
  endfunction

  // A register access with a core reset asserted in a given cfg_clk cycle of it
  task automatic core_reset_in_access(int offset, bit write);
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] data;
    bit [31:0] expected;
    bit        ok;
    longint    acked;
    bit [15:0] address = write ? 16'h044 : 16'h018;
    if (write) begin
      data = 32'(offset % 8) << 2 | 32'h2;
      previous = model.ecc_inject;
    end else begin
      for (int i = 0; i < 3; i++)
        void'(enqueue_raw(line_addr(24'hd00 + i, 1, i) ^ 40'h1, 9, OP_GETS));
      wait_idle("requests ahead of a read");
      previous = model.grants;
      data = 0;
    end
    fork
      csr_access(write, address, data, value, ok);
      begin
        while (!csr_active)
          @(posedge cfg_clk);
        repeat (offset) @(posedge cfg_clk);
        repeat ($urandom_range(16)) @(posedge core_clk);
        core_reset(CORE_RESET_CYCLES, 0, 0);
      end
    join
    acked = csr_ack_core[csr_done];
    if (!ok)
      fail($sformatf("register %03h access lost in a core reset", address));
    if (write) begin
      expected = acked < core_release_cycle ? 32'h0 : data;
      model.ecc_inject = expected;
      wait_links_up("core reset in a write");
      csr_expect(address, expected, $sformatf("write with a core reset in cfg cycle %0d", offset));
    end else begin
      expected = acked < core_release_cycle ? previous : 32'h0;
      if (value != expected)
        fail($sformatf("read with a core reset in cfg cycle %0d returns %08h, expected %08h", offset, value,
                       expected));
      wait_links_up("core reset in a read");
    end
    $display("bench: resets: core reset in cfg cycle %0d of a %s, acknowledged %0d core cycles after the reset began",
             offset, write ? "write" : "read", acked - core_assert_cycle);
  endtask

  // A write with a register port reset asserted in a given cfg_clk cycle of it
  task automatic cfg_reset_in_access(int offset);
    bit [31:0] value;
    bit [31:0] after;
    bit [31:0] previous = model.ecc_inject;
    bit [31:0] data = (previous ^ 32'h1e) & 32'h1e;
    bit        ok;
    bit        ok_read;
    fork
      csr_access(1, 16'h044, data, value, ok);
      begin
        while (!csr_active)
          @(posedge cfg_clk);
        repeat (offset) @(posedge cfg_clk);
        cfg_reset_cycles = CFG_RESET_CYCLES;
        cfg_reset_at = cfg_cycle + 1;
        while (cfg_rst_n)
          @(posedge cfg_clk);
        csr_access(0, 16'h044, 0, after, ok_read);
      end
    join
    if (!ok_read)
      fail("the first access after a register port reset was not answered");
    if (after != data && (ok || offset >= 3 || after != previous))
      fail($sformatf("write with a register port reset in cfg cycle %0d: ECC_INJECT reads %08h, wrote %08h over %08h",
                     offset, after, data, previous));
    model.ecc_inject = after;
    $display("bench: resets: register port reset in cfg cycle %0d of a write, %s", offset,
             after == data ? "applied" : "dropped");
  endtask

  task automatic test_resets();
    int        skews[9][2] = '{'{-4, 4}, '{-3, -1}, '{-2, 2}, '{-1, -4}, '{0, 3}, '{1, -3}, '{2, 0}, '{3, 1},
                                '{4, -2}};
    bit [31:0] value;
    bit        ok;
    longint    grants_before;

    $display("bench: resets: power-up with the partners released 3 cycles after and 2 before the slice");
    credit_stop_check("power-up", 24'h040, 100, 8);

    for (int i = 0; i < 9; i++) begin
      set_depths(1 + $urandom_range(5), 1 + $urandom_range(5), 1 + $urandom_range(5));
      reset_traffic(24'h100 * (i + 1), 100);
      $display("bench: resets: core reset in traffic, mesh stop skew %0d, LLC skew %0d, depths %0d %0d %0d", skews[i][0],
               skews[i][1], rx_depth[INV], rx_depth[GNT], rx_depth[FWD]);
      traffic_on = 1;
      wait_cycles(100 + $urandom_range(80));
      if (i == 4) begin
        traffic_on = 0;
        next_slice_id = slice_id ^ 5'h15;
      end
      if (i == 2) begin
        csr_write_register(16'h044, 32'h1e);
        fork
          core_reset(400, skews[i][0], skews[i][1]);
          begin
            while (core_rst_n)
              @(posedge cfg_clk);
            repeat (4) @(posedge cfg_clk);
            csr_expect(16'h000, ID_VALUE, "ID in core reset");
            csr_expect(16'h004, expected_register(16'h004), "CONFIG in core reset");
            csr_expect(16'h008, 32'h1, "STATUS in core reset");
            csr_read(16'h044, value);
            if (value != 0)
              fail($sformatf("ECC_INJECT read in core reset returns %08h, not its value after the reset", value));
            if (csr_ack_core[csr_done] < core_release_cycle)
              fail("a core register was read while the core domain was in reset");
          end
        join
      end else begin
        fork
          core_reset(CORE_RESET_CYCLES, skews[i][0], skews[i][1]);
          begin
            while (core_rst_n)
              @(posedge cfg_clk);
            while (!core_rst_n)
              @(posedge cfg_clk);
            csr_expect(16'h044, 32'h0, "ECC_INJECT in the first cycle after core reset");
          end
        join
      end
      wait_links_up("core reset in traffic");
      if (i == 4) begin
        reset_traffic(24'h100 * (i + 1), 100);
        csr_expect(16'h004, expected_register(16'h004), "CONFIG after a new slice_id");
        traffic_on = 1;
      end else if (first_request_cycle != first_credit_cycle + 1) begin
        fail($sformatf("the first request after core reset left %0d cycles after the first credit",
                       first_request_cycle - first_credit_cycle));
      end
      wait_cycles(150);
      traffic_on = 0;
      wait_idle("traffic after core reset");
      credit_stop_check("core reset in traffic", 24'h040 + 24'h100 * (i + 1), 100, 8);
    end
    check_registers("after the core resets");

    $display("bench: resets: core reset in every cfg_clk cycle of a register access");
    for (int offset = 0; offset < 8; offset++) begin
      core_reset_in_access(offset, 1);
      core_reset_in_access(offset, 0);
    end

    $display("bench: resets: register port reset in every cfg_clk cycle of a write");
    for (int offset = 0; offset < 8; offset++)
      cfg_reset_in_access(offset);
    wait_status_ready("after the register port resets");

    $display("bench: resets: register port reset in traffic");
    reset_traffic(24'he00, 70);
    traffic_on = 1;
    wait_cycles(100);
    fork
      csr_read(16'h014, value);
      begin
        repeat (2 + $urandom_range(3)) @(posedge cfg_clk);
        cfg_reset(CFG_RESET_CYCLES);
      end
    join
    csr_expect(16'h000, ID_VALUE, "ID after a register port reset");
    wait_cycles(200);
    traffic_on = 0;
    wait_idle("traffic over a register port reset");
    check_registers("after a register port reset in traffic");

    $display("bench: resets: both resets together in traffic");
    reset_traffic(24'hf00, 80);
    traffic_on = 1;
    wait_cycles(120 + $urandom_range(40));
    grants_before = model.grants;
    fork
      csr_read(16'h018, value);
      begin
        repeat ($urandom_range(4)) @(posedge cfg_clk);
        cfg_reset_cycles = CFG_RESET_CYCLES;
        cfg_reset_at = cfg_cycle + 1;
        core_reset(CORE_RESET_CYCLES, int'($urandom_range(8)) - 4, int'($urandom_range(8)) - 4);
      end
    join
    while (!cfg_rst_n)
      @(posedge cfg_clk);
    csr_expect(16'h044, 32'h0, "ECC_INJECT after both resets");
    wait_links_up("both resets");
    wait_cycles(150);
    traffic_on = 0;
    wait_idle("traffic after both resets");
    wait_status_ready("after both resets");
    check_registers("after both resets");

    // Test mode with scan_en low, where the reset pins act without their synchronizers
    $display("bench: resets: traffic in test mode with scan_en low");
    next_test_mode = 1'b1;
    core_reset(CORE_RESET_CYCLES, 0, 0);
    wait_links_up("test mode");
    reset_traffic(24'h700, 70);
    run_traffic("test mode", 600);
    next_test_mode = 1'b0;
    core_reset(CORE_RESET_CYCLES, 0, 0);
    wait_links_up("function mode");
    wait_status_ready("back in function mode");
    check_registers("back in function mode");
  endtask

  function automatic int count_upto(ref longint events[$], input longint limit);
    int count = 0;
    foreach (events[i])
      if (events[i] <= limit)
        count++;
    return count;
  endfunction

  // Bounds of a counter read while traffic runs, from the cycles its events happened in
  int unsigned base_requests;
  int unsigned base_invalidations;
  int unsigned base_grants;
  int unsigned base_forwards;
  int unsigned base_rejects;
  int unsigned base_llc_errors;

  function automatic void start_history();
    base_requests = model.requests_all;
    base_invalidations = model.invalidations;
    base_grants = model.grants;
    base_forwards = model.forwards;
    base_rejects = model.rejects;
    base_llc_errors = model.llc_errors;
    clear_history();
    keep_history = 1;
  endfunction

  task automatic read_under_traffic(bit [15:0] address);
    bit [31:0] value;
    longint    first;
    longint    last;
    longint    low;
    longint    high;
    csr_read(address, value);
    first = csr_begin_core[csr_done];
    last = csr_ack_core[csr_done];
    while (cycle < last + 3)
      @(posedge core_clk);
    case (address)
      16'h010: begin
        low = base_requests + count_upto(history_request_left, first - 2);
        high = base_requests + count_upto(history_request_sent, last + 2);
      end
      16'h014: begin
        low = base_invalidations + count_upto(history_inv, first - 1);
        high = base_invalidations + count_upto(history_inv, last + 2);
      end
      16'h018: begin
        low = base_grants + count_upto(history_gnt, first - 1);
        high = base_grants + count_upto(history_gnt, last + 2);
      end
      16'h01C: begin
        low = base_forwards + count_upto(history_fwd, first - 1);
        high = base_forwards + count_upto(history_fwd, last + 2);
      end
      16'h030: begin
        low = base_rejects + count_upto(history_reject_grant, first - 1);
        high = base_rejects + count_upto(history_reject, last + 2);
      end
      16'h040: begin
        low = base_llc_errors + count_upto(history_llc_error, first - 4);
        high = base_llc_errors + count_upto(history_llc_error, last + 2);
      end
      16'h034, 16'h038: begin
        if (value == 0 && count_upto(history_reject_grant, first - 1) > 0)
          fail($sformatf("register %03h is still clear after a reject was answered", address));
        else if (value != 0 && value != model.register_value(address))
          fail($sformatf("register %03h reads %08h under traffic, the first reject gives %08h", address, value,
                         model.register_value(address)));
        return;
      end
      default: begin
        low = expected_register(address);
        high = low;
      end
    endcase
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("register %03h reads %0d under traffic, expected %0d to %0d", address, value, low, high));
  endtask

  task automatic test_registers();
    bit [15:0] read_only[$] = '{16'h000, 16'h004, 16'h008, 16'h010, 16'h014, 16'h018, 16'h01C, 16'h020, 16'h024,
                                16'h030, 16'h034, 16'h040};
    bit [15:0] unmapped[$] = '{16'h00C, 16'h02C, 16'h03C, 16'h048, 16'h04C, 16'h050, 16'h07C, 16'h080, 16'h100,
                               16'h400, 16'h1000, 16'h8000, 16'hFFFC};
    bit [15:0] live[$] = '{16'h010, 16'h014, 16'h018, 16'h01C, 16'h020, 16'h024, 16'h028, 16'h030, 16'h034,
                           16'h038, 16'h040, 16'h044, 16'h000, 16'h004, 16'h008};
    int        banks[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    bit [31:0] value;
    bit        ok;
    int        first;
    int        k;
    reset_knobs();
    set_delays(2, 2, 0, 3, 1);

    $display("bench: registers: values at rest");
    check_registers("registers at rest");
    share_line(line_addr(24'h010, 3, 1), '{1, 2});
    one(line_addr(24'h010, 3, 1), 3, OP_GETM, k);
    check_registers("registers after a few requests");

    $display("bench: registers: writes to read-only and unmapped addresses");
    foreach (read_only[i]) begin
      csr_write_register(read_only[i], 32'hffff_ffff);
      csr_write_register(read_only[i], 32'h5a5a_5a5a);
    end
    foreach (unmapped[i]) begin
      csr_write_register(unmapped[i], $urandom);
      csr_expect(unmapped[i], 32'h0, "unmapped address");
    end
    check_registers("after writes to read-only and unmapped addresses");

    $display("bench: registers: ECC_INJECT fields and RW1C registers without a capture");
    csr_write_register(16'h044, 32'h0000_001e);
    csr_expect(16'h044, 32'h0000_001e, "ECC_INJECT fields");
    csr_write_register(16'h044, 32'hffff_ffe0);
    csr_expect(16'h044, 32'h0, "ECC_INJECT upper bits");
    csr_write_register(16'h044, 32'hffff_fff6);
    csr_expect(16'h044, 32'h0000_0016, "ECC_INJECT with reserved bits set");
    csr_write_register(16'h044, 32'h0);
    csr_write_register(16'h028, 32'hffff_ffff);
    csr_write_register(16'h038, 32'hffff_ffff);
    check_registers("after RW1C writes without a capture");

    $display("bench: registers: back-to-back accesses");
    first = csr_done + 1;
    for (int i = 0; i < 6; i++) begin
      csr_item item;
      item.write = i == 2;
      item.address = i == 2 ? 16'h044 : live[(i * 5) % live.size()];
      item.data = 32'h0000_0014;
      csr_queue.push_back(item);
      csr_issued++;
    end
    while (csr_done < first + 5)
      @(posedge cfg_clk);
    model.ecc_inject = 32'h14;
    for (int i = 0; i < 6; i++) begin
      if (!csr_completed[first + i])
        fail($sformatf("back-to-back access %0d not completed", i));
      else if (i != 2 && csr_result[first + i] != model.register_value(live[(i * 5) % live.size()]) &&
               live[(i * 5) % live.size()] >= 16'h010)
        fail($sformatf("back-to-back read of %03h returns %08h", live[(i * 5) % live.size()], csr_result[first + i]));
      if (i > 0 && csr_ack_cycle[first + i] - csr_ack_cycle[first + i - 1] < 2)
        fail("back-to-back accesses answered in adjacent cycles");
    end
    csr_expect(16'h044, 32'h14, "ECC_INJECT written back to back");
    csr_write_register(16'h044, 32'h0);
    model.ecc_inject = 0;

    $display("bench: registers: every register under traffic");
    fill_pool(banks, 8, 10, 24'h300, 10);
    use_cores(0, 32);
    traffic_rate = 80;
    reject_rate = 4;
    llc_error_rate = 20;
    start_history();
    traffic_on = 1;
    for (int round = 0; round < 3; round++)
      foreach (live[i]) begin
        read_under_traffic(live[i]);
        if (live[i] == 16'h044) begin
          value = $urandom & 32'hffff_fffe;
          csr_write_register(16'h044, value);
          model.ecc_inject = value & 32'h1e;
        end else if (live[i] == 16'h028 || live[i] == 16'h038) begin
          csr_write_register(live[i], $urandom & 32'h7fff_ffff);
        end else begin
          csr_write_register(live[i], $urandom);
        end
      end
    traffic_on = 0;
    wait_idle("register traffic");
    keep_history = 0;
    $display("bench: registers: %0d rejects and %0d LLC errors in traffic", model.rejects, model.llc_errors);
    check_registers("registers after traffic");

    $display("bench: registers: reject capture cleared and taken again");
    clear_reject_info();
    check_registers("after clearing REJECT_INFO");
    k = enqueue_raw(line_addr(24'h777, 9, 6) ^ 40'h8, 33, OP_PUTM);
    wait_idle("reject after the clear");
    check_registers("after a new reject");
    clear_reject_info();
    llc_error_rate = 0;
    check_registers("registers at the end");
  endtask

  // Deep pending tables from hot lines, full sets and slow reads in every bank
  task automatic test_tables();
    reset_knobs();
    for (int bank = 0; bank < 8; bank++) begin
      for (int set = 0; set < 2; set++)
        for (int l = 0; l < 11; l++)
          pool[bank].push_back(line_addr(24'h900 + set * 16 + l, 16 + set, bank));
      for (int l = 0; l < 3; l++)
        for (int copy = 0; copy < 6; copy++)
          pool[bank].push_back(line_addr(24'h940 + l, 18, bank));
    end
    noisy_traffic(24, 100, 2);
    set_delays(12, 4, 0, 120, 2);
    run_traffic("tables with slow reads", 4000);
    set_delays(3, 2, 0, 6, 0);
    traffic_rate = 70;
    run_traffic("tables with fast reads", 2000);
    $display("bench: tables: %0d invalidations, %0d forwards, %0d grants", model.invalidations,
             model.forwards, model.grants);
    check_registers("tables");
  endtask

  // Record a flit from the slice for the directed race cases
  function automatic void record_flit(int link);
    flit_record r;
    r.link = link;
    r.cycle = cycle;
    r.mask = 0;
    r.core = 0;
    r.kind = 0;
    if (link == INV) begin
      r.addr = mesh_inv_flit[103:64];
      r.id = mesh_inv_flit[111:104];
      r.mask = mesh_inv_flit[63:0];
    end else if (link == GNT) begin
      r.addr = mesh_gnt_flit[39:0];
      r.id = mesh_gnt_flit[53:46];
      r.core = int'(mesh_gnt_flit[45:40]);
      r.kind = int'(mesh_gnt_flit[56:54]);
    end else begin
      r.addr = llc_fwd_flit[39:0];
      r.id = llc_fwd_flit[53:46];
      r.core = int'(llc_fwd_flit[45:40]);
    end
    flit_log.push_back(r);
  endfunction

  // First logged flit of a link and line at or after a cycle, or -1
  function automatic int find_flit(int link, bit [39:0] addr, longint after = 0);
    foreach (flit_log[i])
      if (flit_log[i].link == link && flit_log[i].addr == addr && flit_log[i].cycle >= after)
        return i;
    return -1;
  endfunction

  task automatic wait_forward(int ticket, string what, int timeout = 2000);
    longint start = cycle;
    while (!(sent_txn.exists(ticket) && sent_txn[ticket].fwd_seen)) begin
      @(posedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: no read to core after %0d cycles", what, timeout));
        abort_run("read to core missing");
      end
    end
  endtask

  function automatic bit granted(int ticket);
    return sent_txn.exists(ticket) && sent_txn[ticket].gnt_seen;
  endfunction

  function automatic void expect_order(int first, int second, string what);
    if (!granted(first) || !granted(second))
      fail($sformatf("%s: grants %0d and %0d, both expected", what, granted(first), granted(second)));
    else if (sent_txn[first].gnt_cycle >= sent_txn[second].gnt_cycle)
      fail($sformatf("%s: %s granted in cycle %0d, not before %s in cycle %0d", what,
                     sent_txn[first].describe(), sent_txn[first].gnt_cycle, sent_txn[second].describe(),
                     sent_txn[second].gnt_cycle));
  endfunction

  // Eight lines of one set in S of core 1, nothing left in flight
  task automatic fill_set(ref bit [39:0] lines[$], input int tag_base, int set, int bank,
                          string what = "set fill");
    lines.delete();
    for (int i = 0; i < 8; i++) begin
      lines.push_back(line_addr(tag_base + i, set, bank));
      send(lines[i], 1, OP_GETS);
    end
    wait_idle(what);
  endtask

  // Hits of core 2 on held reads, one per line given
  task automatic hold_hits(bit [39:0] lines[$], output int last);
    foreach (lines[i]) begin
      llc_hold_addr.push_back(lines[i]);
      last = enqueue(lines[i], 2, OP_GETS);
    end
    wait_forward(last, "held hits");
  endtask

  task automatic release_reads(string what, int timeout = 10000);
    llc_hold_addr.delete();
    llc_release(0, 1);
    wait_idle(what, timeout);
  endtask

  // PutS of a core that does not hold the line, and a GetS a few cycles behind it
  task automatic put_then_get(int bank, int set, int tag, int gap, bit tracked);
    bit [39:0] x = line_addr(tag, set, bank);
    int        put;
    int        get;
    longint    start;
    int        k;
    if (tracked)
      one(x, 5, OP_GETS, k);
    start = cycle + 4;
    put = enqueue(x, 1, OP_PUTS, start);
    get = enqueue(x, 2, OP_GETS, start + gap);
    wait_idle($sformatf("PutS and a GetS %0d cycles later", gap));
    if (sent_cycle[get] - sent_cycle[put] != gap)
      fail($sformatf("PutS and GetS left the bench %0d cycles apart, not %0d", sent_cycle[get] - sent_cycle[put],
                     gap));
    row(put, "PutS of a non-sharer", 0, 0, 0, 0, GNT_PUT);
    row(get, "GetS behind a PutS that ends in its lookup", 0, 0, 0, 1, GNT_S);
    expect_order(put, get, "PutS then GetS");
  endtask

  // Second request to a line whose head ends a swept number of cycles from its stage A
  task automatic grant_sweep(int bank, int opcode, int tag_base, int set_base);
    bit [39:0] x;
    int        head;
    int        second;
    int        lead = 10;
    int        low = 1000;
    int        high = -1000;
    int        distance;
    $display("bench: races: bank %0d, %s behind a GetS whose grant is swept across its stage A", bank,
             opcode_name(opcode));
    for (int delay = 0; delay <= 20; delay++) begin
      x = line_addr(tag_base + delay, set_base + delay, bank);
      set_delays(2, 2, delay, delay, 0);
      head = enqueue(x, 1, OP_GETS);
      wait_forward(head, "swept head");
      second = enqueue(x, 3, opcode, sent_txn[head].fwd_cycle + lead);
      wait_idle($sformatf("%s behind a head with completion delay %0d", opcode_name(opcode), delay));
      expect_order(head, second, "head and second request");
      if (opcode == OP_GETS)
        row(second, "GetS behind a GetS", 0, 0, 0, 1, GNT_S);
      else
        row(second, "GetM behind a GetS", 1, cores_mask('{1}), 0, 1, GNT_M);
      distance = int'(sent_txn[head].gnt_cycle - sent_cycle[second]);
      low = distance < low ? distance : low;
      high = distance > high ? distance : high;
    end
    $display("bench: races: head grants from %0d to %0d cycles after the second request", low, high);
    if (low > -1 || high < 14)
      fail($sformatf("grant sweep covered %0d to %0d cycles only", low, high));
    set_delays(3, 2, 0, 3, 0);
  endtask

  // A miss parks on a set whose last free way is released around its stages A and B
  task automatic park_sweep(int bank, bit by_upgrade, int tag_base, int set_base);
    bit [39:0] lines[$];
    bit [39:0] others[$];
    bit [39:0] miss_line;
    int        ender;
    int        miss;
    int        last;
    int        steps = by_upgrade ? 10 : 17;
    string     ender_name = by_upgrade ? "an upgrade" : "a hit";
    $display("bench: races: bank %0d, a miss parks while %s ends around its stages A and B", bank, ender_name);
    for (int step_index = 0; step_index < steps; step_index++) begin
      fill_set(lines, tag_base + step_index * 16, set_base + step_index, bank);
      others = lines[1:7];
      hold_hits(others, last);
      miss_line = line_addr(tag_base + step_index * 16 + 8, set_base + step_index, bank);
      if (by_upgrade) begin
        ender = enqueue(lines[0], 1, OP_GETM, cycle + 2 + step_index);
        miss = enqueue(miss_line, 3, OP_GETS, cycle + 12);
      end else begin
        set_delays(2, 2, step_index, step_index, 0);
        ender = enqueue(lines[0], 2, OP_GETS);
        wait_forward(ender, "swept hit");
        miss = enqueue(miss_line, 3, OP_GETS, sent_txn[ender].fwd_cycle + 6);
      end
      wait_cycles(120);
      if (!granted(miss) && !(sent_txn.exists(miss) && sent_txn[miss].fwd_seen))
        fail($sformatf("%s: the miss to a set with one way freed was not looked up again",
                       by_upgrade ? "upgrade sweep" : "hit sweep"));
      release_reads("parked miss");
      set_delays(3, 2, 0, 3, 0);
      if (by_upgrade)
        row(ender, "upgrade of the only sharer", 0, 0, 0, 0, GNT_M);
      if (!granted(miss))
        fail("parked miss never granted");
    end
  endtask

  // A miss with a victim in S and a new request of another set in the next cycle, every read held
  task automatic double_allocation(int bank, int fillers, int opcode, int tag_base, int set);
    bit [39:0] lines[$];
    bit [39:0] ninth = line_addr(tag_base + 8, set, bank);
    bit [39:0] other = line_addr(tag_base + 9, set + 1, bank);
    bit        room = fillers <= model.entries - 4;
    int        first;
    int        second;
    int        victim;
    int        forward;
    $display("bench: races: bank %0d, a %s victim and a new request take entries in one cycle, %0d entries held",
             bank, opcode_name(opcode), fillers);
    fill_set(lines, tag_base, set, bank);
    hold_fillers(bank, fillers, FILLER_TAG, 8'hc0);
    flit_log.delete();
    llc_hold_addr.push_back(ninth);
    llc_hold_addr.push_back(other);
    first = enqueue(ninth, 2, opcode, cycle + 4);
    second = enqueue(other, 3, OP_GETS, cycle + 5);
    wait_cycles(100);
    victim = -1;
    foreach (flit_log[i])
      if (flit_log[i].link == INV && flit_log[i].addr[15:5] == ninth[15:5])
        victim = i;
    forward = find_flit(FWD, other);
    if (victim < 0) begin
      fail("the ninth miss to a full set sent no back-invalidation while the reads were held");
    end else if (!sent_txn[first].fwd_seen) begin
      fail("the ninth miss to a full set sent no read to core while the reads were held");
    end else if (forward < 0) begin
      fail("the request in the cycle after the miss was not looked up");
    end else if (room) begin
      if (flit_log[victim].id == flit_log[forward].id || flit_log[victim].id == sent_txn[first].fwd_id)
        fail($sformatf("back-invalidation ID %02h is also the ID of a read to core (%02h, %02h)",
                       flit_log[victim].id, sent_txn[first].fwd_id, flit_log[forward].id));
    end else if (flit_log[forward].cycle <= flit_log[victim].cycle) begin
      fail("with two entries free the new request was looked up ahead of the back-invalidation");
    end
    release_reads("double allocation");
    row(first, "ninth miss to a full set", 0, 0, 0, 1, opcode == OP_GETM ? GNT_M : GNT_S);
    row(second, "miss of another set in the next cycle", 0, 0, 0, 1, GNT_S);
  endtask

  // Two requests chained behind a back-invalidation whose ack is held
  task automatic chain_behind_victim(int bank, int fillers, int tag_base, int set);
    bit [39:0] lines[$];
    bit [39:0] others[$];
    bit [39:0] victim_line;
    bit [39:0] new_line = line_addr(tag_base + 8, set, bank);
    int        last;
    int        evict;
    int        first;
    int        second;
    int        k;
    int        previous_backinvs;
    $display("bench: races: bank %0d, a replay with its own waiter behind it, %0d entries held", bank, fillers);
    lines.delete();
    for (int i = 0; i < 8; i++)
      lines.push_back(line_addr(tag_base + i, set, bank));
    victim_line = lines[0];
    one(victim_line, 0, OP_GETS, k);
    for (int i = 1; i < 8; i++)
      send(lines[i], 1, OP_GETS);
    wait_idle("victim set fill");
    hold_fillers(bank, fillers, FILLER_TAG, 8'hc0);
    others = lines[1:7];
    hold_hits(others, last);

    // Hold way 0 of every set one address bit away, which the victim choice must ignore
    if (fillers == 0) begin
      for (int b = 0; b < 8 && b < model.entries - 12; b++) begin
        llc_hold_addr.push_back(line_addr(tag_base + 9, set ^ (1 << b), bank));
        last = enqueue(llc_hold_addr[llc_hold_addr.size() - 1], 13, OP_GETS);
      end
      wait_forward(last, "neighbour sets");
    end

    ack_hold = 1;
    previous_backinvs = model.backinvs;
    evict = enqueue(new_line, 1, OP_GETS);
    wait_backinvs(previous_backinvs + 1, "eviction of the only unheld way");
    if (find_flit(INV, victim_line) < 0)
      fail("the miss did not evict the only way that no entry holds");
    first = enqueue(victim_line, 1, OP_GETS);
    second = enqueue(victim_line, 0, OP_GETS, cycle + 3);
    wait_cycles(60);
    if (granted(first) || granted(second))
      fail("a request behind a back-invalidation was granted before its ack");
    ack_hold = 0;
    release_reads("chain behind a back-invalidation");
    expect_order(first, second, "requests chained behind a back-invalidation");
    row(evict, "miss that evicted the held-back line", 0, 0, 0, 1, GNT_S);
  endtask

  // A put chained behind a hit while a parked miss replays first
  task automatic put_behind_hit(int bank, int fillers, int tag_base, int set);
    bit [39:0] lines[$];
    bit [39:0] others[$];
    bit [39:0] x;
    bit [39:0] y = line_addr(tag_base + 8, set, bank);
    int        last;
    int        hit;
    int        getm;
    int        put;
    int        backinv;
    $display("bench: races: bank %0d, a woken put keeps its line's way, %0d entries held", bank, fillers);
    fill_set(lines, tag_base, set, bank);
    x = lines[(bank + 3) % 8];
    others.delete();
    foreach (lines[i])
      if (lines[i] != x)
        others.push_back(lines[i]);
    hold_fillers(bank, fillers, FILLER_TAG, 8'hc0);
    llc_hold_addr.push_back(x);
    hit = enqueue(x, 2, OP_GETS);
    wait_forward(hit, "hit on a slow LLC");
    hold_hits(others, last);
    flit_log.delete();
    getm = enqueue(y, 3, OP_GETM);
    put = enqueue(x, 1, OP_PUTS, cycle + 20);
    wait_cycles(60);
    if (granted(getm) || granted(put) || flit_log.size() != 0)
      fail("the miss to a held set or the put behind a held hit did not wait");
    llc_release(x, 0);
    wait_cycles(120);
    backinv = find_flit(INV, x);
    if (!granted(put))
      fail("the put behind the held hit got no put ack");
    else if (backinv >= 0 && flit_log[backinv].cycle <= sent_txn[put].gnt_cycle)
      fail($sformatf("back-invalidation of the put's line in cycle %0d, ahead of its put ack in cycle %0d",
                     flit_log[backinv].cycle, sent_txn[put].gnt_cycle));
    if (backinv >= 0 && flit_log[backinv].mask != cores_mask('{2}))
      fail($sformatf("back-invalidation of the put's line has mask %016h, core 2 alone holds it",
                     flit_log[backinv].mask));
    release_reads("put behind a held hit");
    row(put, "PutS behind a held hit", 0, 0, 0, 0, GNT_PUT);
    row(getm, "GetM parked on a held set", 0, 0, 0, 1, GNT_M);
  endtask

  // Read to core latency of a lone miss, the reference for the cases below
  task automatic measure_lone_miss(string test, int bank);
    int k;
    one(line_addr(24'h6f0, 8'hf0, bank), 4, OP_GETS, k);
    lone_latency = int'(sent_txn[k].fwd_cycle - sent_txn[k].arrival);
    $display("bench: %s: a lone miss reads to core %0d cycles after its request", test, lone_latency);
  endtask

  function automatic void expect_lone_latency(int ticket, string what);
    int latency;
    if (!sent_txn.exists(ticket) || !sent_txn[ticket].fwd_seen) begin
      fail($sformatf("%s: no read to core", what));
      return;
    end
    latency = int'(sent_txn[ticket].fwd_cycle - sent_txn[ticket].arrival);
    if (latency != lone_latency)
      fail($sformatf("%s: read to core after %0d cycles, a lone miss takes %0d", what, latency, lone_latency));
  endfunction

  // A put that misses holds no way, so a miss right behind it takes the last usable way at once
  task automatic put_miss_then_miss(int bank, int extra, int tag_base, int set);
    bit [39:0] lines[$];
    bit [39:0] others[$];
    int        last;
    int        put;
    int        miss;
    longint    start;
    fill_set(lines, tag_base, set, bank);
    others = lines[1:7];
    hold_hits(others, last);
    hold_fillers(bank, extra, FILLER_TAG, 8'hc0);
    flit_log.delete();
    start = cycle + 4;
    put = enqueue(line_addr(tag_base + 9, set, bank), 9, OP_PUTS, start);
    miss = enqueue(line_addr(tag_base + 8, set, bank), 3, OP_GETS, start + 3);
    wait_cycles(40);
    expect_lone_latency(miss, $sformatf("miss behind a put that missed, in entry %0d of bank %0d", 7 + extra, bank));
    if (find_flit(INV, lines[0]) < 0)
      fail("the miss behind a put did not evict the only way that no entry holds");
    release_reads("miss behind a put");
    row(put, "PutS of an untracked line", 0, 0, 0, 0, GNT_PUT);
  endtask

  // With two entries free, a put in stage B lets a new request start behind it
  task automatic put_beside_last_entry(int bank, int opcode, int tag_base, int set);
    int put;
    int miss;
    longint start;
    hold_fillers(bank, model.entries - 3, FILLER_TAG, 8'hc0);
    start = cycle + 4;
    put = enqueue(line_addr(tag_base, set, bank), 9, opcode, start);
    miss = enqueue(line_addr(tag_base + 1, set + 1, bank), 3, OP_GETS, start + 1);
    wait_cycles(40);
    expect_lone_latency(miss, $sformatf("bank %0d, miss beside a %s with two entries free", bank, opcode_name(opcode)));
    release_reads("put beside the last entry");
    row(put, "put of an untracked line", 0, 0, 0, 0, GNT_PUT);
  endtask

  // Reads to core from the table, after owner acks, against a held forward link
  task automatic table_forwards_held(int bank, int tag_base, int set_base);
    int count = model.entries - 4 < 16 ? model.entries - 4 : 16;
    $display("bench: races: bank %0d, %0d reads to core after owner acks against a held forward link", bank, count);
    for (int i = 0; i < count; i++)
      send(line_addr(tag_base + i, set_base + i % 4, bank), 1, OP_GETM);
    wait_idle("owned lines");
    rx_hold[FWD] = 1;
    for (int i = 0; i < count; i++)
      send(line_addr(tag_base + i, set_base + i % 4, bank), 2, OP_GETS);
    drain_full_link(FWD, "table forwards");
  endtask

  task automatic test_races();
    int entries;
    reset_knobs();
    set_delays(3, 2, 0, 3, 0);
    log_flits = 1;
    entries = model.entries;

    $display("bench: races: PutS of a non-sharer, then a GetS of the same line");
    put_then_get(1, 8'h11, 24'ha00, 3, 0);
    put_then_get(6, 8'h12, 24'ha01, 3, 1);
    for (int gap = 1; gap <= 10; gap++)
      put_then_get(gap % 8, 8'h20 + gap, 24'ha10 + gap, gap, gap % 2);

    grant_sweep(2, OP_GETS, 24'hb00, 8'h30);
    grant_sweep(5, OP_GETM, 24'hb40, 8'h30);
    park_sweep(3, 0, 24'hc00, 8'h50);
    park_sweep(0, 0, 24'hc00, 8'h50);
    for (int bank = 0; bank < 8; bank++)
      park_sweep(bank, 1, 24'hd00, 8'h50 - 8'h20 * (bank == 0 || bank == 3));

    for (int bank = 0; bank < 8; bank += 3)
      for (int opcode = OP_GETS; opcode <= OP_GETM; opcode++) begin
        double_allocation(bank, 0, opcode, 24'he00 + bank * 64 + opcode * 32, 8'h70 + opcode * 8);
        double_allocation(bank, entries - 4, opcode, 24'he10 + bank * 64 + opcode * 32, 8'h72 + opcode * 8);
        double_allocation(bank, entries - 3, opcode, 24'he20 + bank * 64 + opcode * 32, 8'h74 + opcode * 8);
      end
    chain_behind_victim(0, 0, 24'hf00, 8'h96);
    chain_behind_victim(7, entries - 11, 24'hf40, 8'h84);
    put_behind_hit(1, 0, 24'hf80, 8'h88);
    put_behind_hit(6, entries - 11, 24'hfc0, 8'h8c);

    measure_lone_miss("races", 6);
    $display("bench: races: a put that missed in every entry position, then a miss to its set");
    for (int extra = 0; extra <= entries - 10; extra++) begin
      put_miss_then_miss(6, extra, 24'h1000 + extra * 16, 8'ha0 + extra);
      put_miss_then_miss(1, extra, 24'h1000 + extra * 16, 8'ha0 + extra);
    end
    $display("bench: races: a put in stage B with two entries free, and a new request behind it");
    for (int bank = 0; bank < 8; bank++) begin
      put_beside_last_entry(bank, OP_PUTS, 24'h1200, 8'he0);
      put_beside_last_entry(bank, OP_PUTM, 24'h1210, 8'he4);
    end
    for (int bank = 0; bank < 8; bank++)
      table_forwards_held(bank, 24'h1300, 8'hf4);
    check_registers("races");
  endtask

  // Set lines one tag bit from a parked miss, a waiter behind it and a second parked miss
  task automatic waiter_refresh(int bank, int fillers, int offset, int tag_base, int set);
    bit [39:0] x = line_addr(tag_base, set, bank);
    bit [39:0] y = line_addr(tag_base ^ 24'h5a_5a5a, set, bank);
    bit [39:0] z = line_addr(tag_base + 1, set ^ 8'h80, bank);
    bit [39:0] lines[$];
    int        freed = (fillers + offset + 3) % 8;
    int        bits[8];
    int        last;
    int        parked;
    int        second;
    int        waiter;
    int        other;
    int        previous;
    longint    start;

    // Pick each line's differing bit from its entry and the round
    for (int j = 0; j < 8; j++)
      bits[j] = (2 * fillers + j + 8 * offset) % 24;
    $display("bench: holds: bank %0d, waiter in entry %0d, held ways in entries %0d to %0d, way %0d freed",
             bank, fillers + 10, fillers, fillers + 7, freed);
    lines.delete();
    for (int j = 0; j < 8; j++) begin
      lines.push_back(line_addr(tag_base ^ (1 << bits[j]), set, bank));
      send(lines[j], 1, OP_GETS);
    end
    wait_idle("set fill");

    // Hold every way, then park two misses and chain a waiter behind the first
    hold_fillers(bank, fillers, FILLER_TAG, 8'hc0);
    hold_hits(lines, last);
    flit_log.delete();
    llc_hold_addr.push_back(x);
    parked = enqueue(x, 3, OP_GETS);
    second = enqueue(y, 4, OP_GETS);
    waiter = enqueue(x, 5, OP_GETS);
    wait_cycles(40);
    if (flit_log.size() != 0 || granted(parked) || granted(second) || granted(waiter))
      fail("a miss to a set whose ways are all held, or the request behind it, did not wait");

    // Look up another set past the parked misses, while two entries are free for it
    if (fillers + 13 <= model.entries) begin
      other = enqueue(z, 6, OP_GETS);
      wait_cycles(40);
      expect_lone_latency(other, "miss to another set while two misses are parked");
    end

    // Free one way for the first parked miss
    previous = model.backinvs;
    foreach (llc_hold_addr[i])
      if (llc_hold_addr[i] == lines[freed]) begin
        llc_hold_addr.delete(i);
        break;
      end
    llc_release(lines[freed], 0);
    wait_backinvs(previous + 1, "eviction of the freed way");
    wait_forward(parked, "replay of the parked miss");
    wait_cycles(60);

    // End the first miss while its waiter still holds the way
    foreach (llc_hold_addr[i])
      if (llc_hold_addr[i] == x) begin
        llc_hold_addr.delete(i);
        break;
      end
    llc_release(x, 0);
    start = cycle;
    while (!granted(waiter) && cycle - start < 400)
      @(posedge core_clk);
    if (!granted(waiter))
      fail("the request behind the replayed miss was not granted");
    foreach (flit_log[i])
      if (flit_log[i].link == INV && flit_log[i].addr != lines[freed] &&
          flit_log[i].cycle < sent_txn[waiter].gnt_cycle)
        fail($sformatf("back-invalidation of %010h, a line that an entry still holds or waits on",
                       flit_log[i].addr));
    if (find_flit(FWD, y) >= 0 && sent_txn[second].fwd_cycle < sent_txn[waiter].gnt_cycle)
      fail("the second parked miss took a way before the waiter on the held line ended");
    release_reads("held set and parked misses");
    row(parked, "GetS miss replayed into the freed way", 0, 0, 0, 1, GNT_S);
    row(waiter, "GetS behind the replayed miss", 0, 0, 0, 1, GNT_S);
    row(second, "GetS miss parked behind both", 0, 0, 0, 1, GNT_S);
  endtask

  task automatic test_holds();
    reset_knobs();
    set_delays(3, 2, 0, 3, 0);
    log_flits = 1;

    $display("bench: holds: a lone miss in bank 0");
    measure_lone_miss("holds", 0);

    // Sweep the waiter and the held entries over the table
    for (int offset = 0; offset < 3; offset++)
      for (int fillers = 0; fillers <= model.entries - 11; fillers++)
        waiter_refresh(0, fillers, offset, 24'h2000 + offset * 24'h100 + fillers * 24'h10,
                       8'h10 + offset * 16 + fillers);
    check_registers("holds");
  endtask

  // Let the oldest held read complete, and return its transaction
  function automatic dir_txn llc_release_oldest();
    foreach (llc_txn[i])
      if (llc_held[i]) begin
        llc_held[i] = 0;
        llc_due[i] = cycle + 1 + longint'(dir_ref_model::between(cpl_min, cpl_max));
        return llc_txn[i];
      end
    return null;
  endfunction

  function automatic bit all_granted(int list[$]);
    foreach (list[i])
      if (!granted(list[i]))
        return 0;
    return 1;
  endfunction

  function automatic bit llc_holds_read();
    foreach (llc_held[i])
      if (llc_held[i])
        return 1;
    return 0;
  endfunction

  // Clear a bank that has stopped with a core reset, so that the run goes on
  task automatic reset_stopped_bank(string what);
    $display("bench: %s: core reset to clear the stopped bank", what);
    dump_state();
    core_reset(CORE_RESET_CYCLES, 0, 0);
    wait_links_up(what);
    wait_status_ready(what);
    reset_knobs();
    set_delays(3, 2, 0, 3, 0);
  endtask

  // Misses to warm sets fill the table behind a slow LLC, whose reads are then released one at a time
  task automatic warm_bank(int bank, int tag_base, int set_base);
    int     entries = model.entries;
    int     count = 3 * entries;
    int     held_intake = entries - 1 + 12;
    int     bound = 200;
    int     spacing = 100;
    int     misses[$];
    int     waiting;
    int     released = 0;
    int     expected;
    bit     intake_wrong = 0;
    longint sent_before;
    longint start;
    dir_txn t;
    $display("bench: parking: bank %0d, %0d misses to warm sets behind a slow LLC, %0d entries", bank, count,
             entries);

    // Warm every set with eight lines in S
    for (int set = 0; set < count; set++)
      for (int way = 0; way < 8; way++)
        send(line_addr(tag_base + way, set_base + set, bank), 1, OP_GETS);
    wait_idle("warm sets", 10000);

    // Queue one miss per warm set and one request to the next bank behind them
    llc_slow = 1;
    sent_before = requests_sent;
    for (int set = 0; set < count; set++)
      misses.push_back(enqueue(line_addr(tag_base + 8, set_base + set, bank), 2 + set % 60, OP_GETS));
    misses.push_back(enqueue(line_addr(tag_base + 8, set_base, (bank + 1) % 8), 62, OP_GETS));
    wait_intake_stops();
    if (requests_sent - sent_before != held_intake) begin
      fail($sformatf("warm bank %0d: the slice took %0d requests with every read held, expected %0d (%0d entries less the kept one, 4 slots and 8 buffer places)",
                     bank, requests_sent - sent_before, held_intake, entries));
      intake_wrong = 1;
    end
    $display("bench: parking: bank %0d took %0d requests with every read held", bank, requests_sent - sent_before);

    // Release the oldest read, wait for its grant, and check that exactly one more request came in
    forever begin
      waiting = 0;
      foreach (misses[i])
        if (!granted(misses[i]))
          waiting++;
      if (waiting == 0)
        break;
      start = cycle;
      t = llc_release_oldest();
      if (t == null) begin
        while (!llc_holds_read() && !all_granted(misses) && cycle - start < bound)
          @(posedge core_clk);
        if (!llc_holds_read() && !all_granted(misses)) begin
          fail($sformatf("warm bank %0d: %0d requests wait and no read reached the LLC in %0d cycles, so the bank has stopped after %0d reads",
                         bank, waiting, bound, released));
          if (!granted(misses[misses.size() - 1]))
            fail($sformatf("warm bank %0d: the request to bank %0d waits behind the stopped bank", bank,
                           (bank + 1) % 8));
          reset_stopped_bank("warm bank");
          return;
        end
        continue;
      end
      released++;
      while (!t.gnt_seen && cycle - start < bound)
        @(posedge core_clk);
      if (!t.gnt_seen) begin
        fail($sformatf("warm bank %0d: %s not granted %0d cycles after its read was released", bank, t.describe(),
                       bound));
        reset_stopped_bank("warm bank");
        return;
      end
      wait_cycles(spacing);
      expected = held_intake + released < misses.size() ? held_intake + released : misses.size();
      if (!intake_wrong && requests_sent - sent_before != expected) begin
        fail($sformatf("warm bank %0d: after %0d reads the slice had taken %0d requests, expected %0d", bank,
                       released, requests_sent - sent_before, expected));
        intake_wrong = 1;
      end
    end
    $display("bench: parking: bank %0d granted every request over %0d released reads", bank, released);
    llc_slow = 0;
    wait_idle("warm bank");
  endtask

  // One entry ends at a swept cycle around the lookup of a miss that needs a second entry, while every
  // other entry holds a read and no later request names the miss's set. The entry is a GetS that ends
  // with its grant, swept by its completion delay, or a put that ends in its own lookup, swept by the
  // cycles it leads the miss.
  task automatic lookup_sweep(int bank, bit by_put, int tag_base, int set, int ender_set);
    bit [39:0] lines[$];
    int        entries = model.entries;
    int        steps = by_put ? 12 : 21;
    int        ender;
    int        miss;
    int        lead = 10;
    int        bound = 200;
    int        low = 1000;
    int        high = -1000;
    int        distance;
    longint    start;
    string     ender_name = by_put ? "a put that ends in its lookup" : "a read that ends with its grant";
    $display("bench: parking: bank %0d, %s ends around the lookup of a miss that needs a second entry", bank,
             ender_name);
    fill_set(lines, tag_base, set, bank, "warm set");
    for (int step_index = 0; step_index < steps; step_index++) begin
      hold_fillers(bank, entries - 2, FILLER_TAG, 8'hc0);
      if (by_put) begin
        start = cycle + 4;
        ender = enqueue(line_addr(tag_base + 32 + step_index, ender_set + step_index, bank), 9, OP_PUTS, start);
        miss = enqueue(line_addr(tag_base + 8 + step_index, set, bank), 3, OP_GETS, start + 1 + step_index);
      end else begin
        set_delays(2, 2, step_index, step_index, 0);
        ender = enqueue(line_addr(tag_base + 32 + step_index, ender_set + step_index, bank), 2, OP_GETS);
        wait_forward(ender, "swept entry");
        miss = enqueue(line_addr(tag_base + 8 + step_index, set, bank), 3, OP_GETS,
                       sent_txn[ender].fwd_cycle + lead);
      end
      start = cycle;
      while (!granted(miss) && cycle - start < bound)
        @(posedge core_clk);
      if (!granted(ender)) begin
        fail($sformatf("lookup sweep, bank %0d, step %0d: %s was not granted", bank, step_index, ender_name));
      end else if (!granted(miss)) begin
        fail($sformatf("lookup sweep, bank %0d, step %0d: the miss was not granted in %0d cycles, and the other entry was granted %0d cycles after the miss arrived",
                       bank, step_index, bound, sent_txn[ender].gnt_cycle - sent_cycle[miss]));
      end else begin
        distance = int'(sent_txn[ender].gnt_cycle - sent_cycle[miss]);
        low = distance < low ? distance : low;
        high = distance > high ? distance : high;
        if (sent_txn[miss].fwd_cycle <= sent_txn[ender].gnt_cycle)
          fail($sformatf("lookup sweep, bank %0d, step %0d: the miss read to core before the other entry ended, so it started with one entry free",
                         bank, step_index));
      end
      release_reads("lookup sweep");
      set_delays(3, 2, 0, 3, 0);
      row(miss, "GetS miss that needs a second entry", 0, 0, 0, 1, GNT_S);
    end
    $display("bench: parking: bank %0d, the entry was granted from %0d to %0d cycles after the miss arrived", bank,
             low, high);
    if (!by_put && (low > -2 || high < 12))
      fail($sformatf("lookup sweep covered %0d to %0d cycles only", low, high));
  endtask

  // Hold every entry but the named ones, then offer new requests. Reads hold entries 0 to 19,
  // and a miss with its back-invalidation takes 20 and 21, because a new request never takes
  // the last free entry. Naming 20 or 21 ends the miss or the back-invalidation.
  task automatic kept_entry_sweep(int bank, int freed[$], bit behind_victim, int tag_base, int set_base);
    bit [39:0] lines[$];
    bit [39:0] fillers[$];
    int        filler_tickets[$];
    bit [39:0] first_line;
    bit [39:0] second_line = line_addr(tag_base + 41, set_base + 33, bank);
    bit [39:0] miss_line = line_addr(tag_base + 8, set_base, bank);
    int        held = model.entries - 2;
    int        first;
    int        second;
    int        k;
    int        previous;
    longint    start;
    string     pattern = "";
    foreach (freed[i])
      pattern = {pattern, $sformatf(" %0d", freed[i])};
    $display("bench: parking: bank %0d, new requests while only entries%s are free", bank, pattern);

    // Fill a set with shared lines so that a miss to it back-invalidates
    fill_set(lines, tag_base, set_base, bank, "set to evict from");

    // Take every entry with held reads and one held back-invalidation
    for (int j = 0; j < held; j++) begin
      fillers.push_back(line_addr(tag_base + 16 + j, set_base + 1 + j, bank));
      llc_hold_addr.push_back(fillers[j]);
      filler_tickets.push_back(enqueue(fillers[j], 12, OP_GETS));
    end
    wait_forward(filler_tickets[held - 1], "fillers of the table");
    ack_hold = 1;
    previous = model.backinvs;
    llc_hold_addr.push_back(miss_line);
    k = enqueue(miss_line, 2, OP_GETS);
    wait_forward(k, "miss in the last entry but one");
    wait_backinvs(previous + 1, "back-invalidation in the last entry");

    // End the chosen entries only
    foreach (freed[i])
      if (freed[i] < held)
        llc_release(fillers[freed[i]], 0);
      else if (freed[i] == held)
        llc_release(miss_line, 0);
      else
        ack_hold = 0;
    start = cycle;
    foreach (freed[i])
      if (freed[i] <= held)
        while (!granted(freed[i] < held ? filler_tickets[freed[i]] : k)) begin
          @(posedge core_clk);
          if (cycle - start > 2000) begin
            fail($sformatf("kept entry: the read in entry %0d was not granted", freed[i]));
            abort_run("filler grant missing");
          end
        end

    // Let the back-invalidation end once its acks are out. Its entry ends a few cycles
    // after the last ack, and the check below fails if it has not.
    if (!ack_hold) begin
      while (model.next_ack() != null) begin
        @(posedge core_clk);
        if (cycle - start > 2000) begin
          fail($sformatf("kept entry: the acks of the back-invalidation in entry %0d were not sent", held + 1));
          abort_run("acks missing");
        end
      end
      wait_cycles(20);
    end

    // Offer two new requests. Two free entries take exactly one of them. With three free, a
    // miss that back-invalidates takes two, so the request in the next cycle must wait.
    first_line = behind_victim ? line_addr(tag_base + 9, set_base, bank) : line_addr(tag_base + 40, set_base + 32, bank);
    llc_hold_addr.push_back(first_line);
    llc_hold_addr.push_back(second_line);
    start = cycle + 2;
    first = enqueue(first_line, 3, OP_GETS, start);
    second = enqueue(second_line, 4, OP_GETS, start + 1);
    while (!(sent_txn.exists(first) && sent_txn[first].fwd_seen) && cycle - start < 400)
      @(posedge core_clk);
    if (!(sent_txn.exists(first) && sent_txn[first].fwd_seen))
      fail($sformatf("kept entry: bank %0d took no new request in 400 cycles with entries%s free, so its count of free entries missed a pair",
                     bank, pattern));
    else if (behind_victim)
      wait_backinvs(previous + 2, "back-invalidation of the first new request");
    wait_cycles(200);
    if (sent_cycle[first] != start || sent_cycle[second] != start + 1)
      fail("kept entry: the bench could not send the two requests in adjacent cycles");
    if (sent_txn.exists(second) && sent_txn[second].fwd_seen)
      fail($sformatf("kept entry: with only entries%s free the bank took a second new request, which leaves no entry for a back-invalidation",
                     pattern));
    else if (sent_txn.exists(first) && sent_txn[first].fwd_seen)
      $display("bench: parking: bank %0d took exactly one new request with entries%s free", bank, pattern);

    ack_hold = 0;
    release_reads("kept entry sweep");
    row(second, "request held back for the kept entry", 0, 0, 0, 1, GNT_S);
  endtask

  task automatic test_parking();
    reset_knobs();
    set_delays(3, 2, 0, 3, 0);
    lookup_sweep(2, 0, 24'h3000, 8'h40, 8'h50);
    lookup_sweep(5, 0, 24'h3100, 8'h41, 8'h70);
    lookup_sweep(2, 1, 24'h3400, 8'h42, 8'h90);
    lookup_sweep(5, 1, 24'h3500, 8'h43, 8'ha0);
    warm_bank(3, 24'h3200, 8'h10);
    warm_bank(6, 24'h3300, 8'h10);

    // Pair free entries across every node of the free count tree
    // Sweeps keep their fillers out of the full sets above, because a filler that misses in a
    // full set takes a second entry for its back-invalidation.
    kept_entry_sweep(0, '{5, 17}, 0, 24'h3800, 8'hc0);
    kept_entry_sweep(0, '{7, 8}, 0, 24'h3c00, 8'h60);
    kept_entry_sweep(0, '{0, 1}, 0, 24'h4100, 8'h82);
    kept_entry_sweep(1, '{4, 5}, 0, 24'h3900, 8'hc0);
    kept_entry_sweep(1, '{1, 2}, 0, 24'h4200, 8'h60);
    kept_entry_sweep(1, '{2, 3}, 0, 24'h4300, 8'h82);
    kept_entry_sweep(2, '{3, 4}, 0, 24'h3a00, 8'hc0);
    kept_entry_sweep(2, '{6, 7}, 0, 24'h4400, 8'h60);
    kept_entry_sweep(2, '{5, 6}, 0, 24'h4500, 8'h82);
    kept_entry_sweep(3, '{2, 9, 18}, 1, 24'h3b00, 8'hc0);
    kept_entry_sweep(3, '{8, 9}, 0, 24'h4600, 8'h60);
    kept_entry_sweep(3, '{9, 10}, 0, 24'h4700, 8'h82);
    kept_entry_sweep(4, '{11, 12}, 0, 24'h3d00, 8'hc0);
    kept_entry_sweep(4, '{10, 11}, 0, 24'h4800, 8'h60);
    kept_entry_sweep(4, '{12, 13}, 0, 24'h4900, 8'h82);
    kept_entry_sweep(5, '{17, 18}, 0, 24'h3e00, 8'hc0);
    kept_entry_sweep(5, '{14, 15}, 0, 24'h4a00, 8'h60);
    kept_entry_sweep(5, '{16, 17}, 0, 24'h4b00, 8'h82);
    kept_entry_sweep(6, '{0, 15}, 0, 24'h3f00, 8'hc0);
    kept_entry_sweep(6, '{18, 19}, 0, 24'h4c00, 8'h60);
    kept_entry_sweep(6, '{3, 19}, 0, 24'h4d00, 8'h82);
    kept_entry_sweep(7, '{13, 14}, 0, 24'h4000, 8'hc0);
    kept_entry_sweep(7, '{9, 16}, 0, 24'h4e00, 8'h60);
    kept_entry_sweep(7, '{1, 6}, 0, 24'h4f00, 8'h82);
    kept_entry_sweep(1, '{20, 21}, 0, 24'h5000, 8'h22);
    kept_entry_sweep(4, '{17, 20}, 0, 24'h5100, 8'h22);
    check_registers("parking");
  endtask

  // Depths of the links into the bench and the watchdog of a run
  function automatic void run_settings(int inv, int gnt, int fwd, longint watchdog);
    set_depths(inv, gnt, fwd);
    watchdog_cycles = watchdog;
  endfunction

  // Test settings that the power-up reset already needs
  task automatic configure_test();
    tx_depth[REQ] = 8;
    tx_depth[ACK] = 4;
    tx_depth[CPL] = 4;
    partner_skew[MESH] = 0;
    partner_skew[LLC] = 0;
    case (test_name)
      "workload": run_settings(20, 31, 24, 20000);
      "latency": run_settings(8, 8, 8, 12000);
      "protocol": run_settings(4, 6, 5, 40000);
      "hazards": run_settings(5, 9, 7, 40000);
      "errors": run_settings(6, 8, 6, 40000);
      "resets": begin
        run_settings(3, 4, 2, 80000);
        partner_skew[MESH] = 3;
        partner_skew[LLC] = -2;
      end
      "registers": run_settings(8, 10, 8, 60000);
      "tables": run_settings(6, 8, 6, 40000);
      "races": run_settings(6, 8, 6, 60000);
      "holds": run_settings(6, 8, 6, 60000);
      "parking": run_settings(6, 8, 6, 60000);
      default: run_settings(8, 8, 8, 1000);
    endcase
  endtask

  function automatic int name_hash(string name);
    int hash = 17;
    for (int i = 0; i < name.len(); i++)
      hash = hash * 31 + int'(name[i]);
    return hash;
  endfunction

  initial begin
    bit [31:0] config_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "protocol";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed ^ name_hash(test_name)));
    model = new;
    model.verbose = $test$plusargs("verbose");

    // Bench state starts known, whatever the simulator filled in
    cycle = 0;
    cfg_cycle = 0;
    core_reset_at = -1;
    cfg_reset_at = -1;
    csr_keep_in_reset = 0;
    tickets = 0;
    requests_sent = 0;
    csr_issued = 0;
    csr_done = 0;
    csr_active = 0;
    csr_timeout = 80;
    csr_local_max = 2;
    csr_remote_max = 16;
    keep_history = 0;
    paired_cpls = 0;
    rx_last_flit = 0;
    first_request_cycle = 0;
    first_credit_cycle = 0;
    cpl_min = 0;
    cpl_max = 3;
    for (int c = 0; c < CORES; c++)
      core_txn[c] = int'($urandom_range(255));
    for (int bank = 0; bank < 8; bank++)
      bank_order[bank] = bank;
    for (int link = 0; link < 3; link++) begin
      rx_hold[link] = 0;
      rx_delay_max[link] = 0;
      tx_initial_last[link] = 0;
    end
    reset_knobs();
    configure_test();

    // Power-up with both resets at their minimum lengths
    next_slice_id = 5'($urandom_range(31));
    next_test_mode = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    idle_links();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_assert_cycle = 0;
    core_release_cycle = CORE_RESET_CYCLES + 1;
    partner_release[MESH] = core_release_cycle + partner_skew[MESH];
    partner_release[LLC] = core_release_cycle + partner_skew[LLC];
    cfg_assert_cycle = 0;
    cfg_release_cycle = CFG_RESET_CYCLES + 1;
    on_core_reset();
    $display("bench: %s: seed %0d, core_clk %0.4f ns, slice %0d", test_name, seed, core_period, next_slice_id);

    while (!core_rst_n || !cfg_rst_n)
      @(posedge core_clk);
    wait_links_up("power-up");
    csr_read(16'h004, config_value);
    model.entries = int'(config_value[12:8]);
    $display("bench: %s: CONFIG %08h, %0d pending entries per bank", test_name, config_value, model.entries);
    if (config_value[4:0] != slice_id || config_value[31:13] != 0 || config_value[7:5] != 0 ||
        model.entries < 2)
      fail($sformatf("CONFIG reads %08h with slice_id %0d", config_value, slice_id));
    wait_status_ready("power-up");

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "protocol": test_protocol();
      "hazards": test_hazards();
      "errors": test_errors();
      "resets": test_resets();
      "registers": test_registers();
      "tables": test_tables();
      "races": test_races();
      "holds": test_holds();
      "parking": test_parking();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle("end of run");
    model.report_live();
    finish_run();
  end

endmodule
