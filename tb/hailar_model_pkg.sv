// Hailar-SCHED reference model

package hailar_model_pkg;

  import hailar_isa_pkg::*;

  localparam int LANES = 4;
  localparam int THREADS = 32;
  localparam int GROUPS = 8;
  localparam int STORE_WORDS = 4096;
  localparam int DATA_WORDS = 1024;

  // error flag bits of the ring's error register
  localparam int ERR_BAR_NONMEMBER = 0;
  localparam int ERR_BAR_DUPLICATE = 1;
  localparam int ERR_LAUNCH_BUSY = 2;
  localparam int ERR_WB_NOT_BUSY = 3;
  localparam int ERR_AXI_SLVERR = 4;

  // writeback the lane owes for one operation
  typedef struct {
    bit valid;
    int unsigned thread;
    int unsigned rd;
    bit pc_valid;
    int unsigned pc;
  } writeback_t;

  // one microthread as the instruction-set model sees it
  class thread_state;
    bit running;
    bit exiting;
    int unsigned pc;
    logic [31:0] regs[32];
    bit redirect_pending;
    longint redirect_time;
    bit busy[32];
    longint busy_clear_time[32];
    longint last_event;
    int unsigned ops;
    int unsigned visit_line;
    int visit_version;
    bit wait_unchecked;

    // issue rate
    longint last_op;
    int unsigned last_op_pc;
    bit last_op_control;
    int unsigned line_entry;
    bit paced;
    bit paced_alone;

    // barrier bookkeeping
    bit arrival_open;
    int unsigned arrival_group;
    int unsigned arrival_index;
    bit arrival_free;
    bit waiting;
    int unsigned wait_group;
    int unsigned wait_index;
    bit wait_free;
    bit wait_orphan;
    int unsigned arrival_count[GROUPS];
    longint arrival_time[GROUPS][$];

    function new();
      clear();
    endfunction

    function void clear();
      running = 0;
      exiting = 0;
      pc = 0;
      redirect_pending = 0;
      redirect_time = -100;
      last_event = 0;
      ops = 0;
      visit_line = 'hffff;
      visit_version = -1;
      wait_unchecked = 0;
      last_op = -100;
      last_op_pc = 0;
      last_op_control = 0;
      line_entry = 0;
      paced = 0;
      paced_alone = 0;
      arrival_open = 0;
      arrival_group = 0;
      arrival_index = 0;
      arrival_free = 0;
      waiting = 0;
      wait_group = 0;
      wait_index = 0;
      wait_free = 0;
      wait_orphan = 0;
      foreach (regs[r]) regs[r] = 0;
      foreach (busy[r]) begin
        busy[r] = 0;
        busy_clear_time[r] = -100;
      end
      for (int g = 0; g < GROUPS; g++) begin
        arrival_count[g] = 0;
        arrival_time[g].delete();
      end
    endfunction
  endclass

  class hailar_model;
    logic [31:0] store_words[STORE_WORDS];
    bit store_known[STORE_WORDS];
    logic [31:0] store_old[STORE_WORDS];
    bit racing;
    int newest_version[int];
    int first_version[int];
    logic [31:0] data_words[LANES][DATA_WORDS];
    thread_state threads[LANES*THREADS];
    logic [31:0] mask_words[GROUPS][LANES];
    int unsigned fired[GROUPS];
    bit [4:0] expected_errors;
    bit [4:0] possible_errors;
    string note;
    longint lane_op_time[LANES][$];
    int unsigned lane_op_thread[LANES][$];
    int unsigned issue_checked;
    int unsigned issue_shared;

    // pick to port, and the earliest a returned writeback can matter
    localparam int PICK_TO_PORT = 4;
    localparam int CREDITS_START = 8;

    // one thread is picked at most once in this many cycles
    localparam int ISSUE_INTERVAL = 4;

    function new();
      for (int i = 0; i < LANES*THREADS; i++) threads[i] = new();
      racing = 0;
      issue_checked = 0;
      issue_shared = 0;
      foreach (store_words[w]) begin
        store_words[w] = 0;
        store_old[w] = 0;
        store_known[w] = 0;
      end
      reset_core();
    endfunction

    // core reset: thread table, masks and lanes start over, the store keeps its lines
    function void reset_core();
      for (int i = 0; i < LANES*THREADS; i++) threads[i].clear();
      foreach (mask_words[g, w]) mask_words[g][w] = 0;
      foreach (fired[g]) fired[g] = 0;
      foreach (data_words[l, w]) data_words[l][w] = 0;
      foreach (lane_op_time[l]) begin
        lane_op_time[l].delete();
        lane_op_thread[l].delete();
      end
      expected_errors = 0;
      possible_errors = 0;
    endfunction

    function int unsigned id(int unsigned lane, int unsigned thread);
      return lane * THREADS + thread;
    endfunction

    function bit member(int unsigned group, int unsigned global_id);
      return mask_words[group][global_id / THREADS][global_id % THREADS];
    endfunction

    // kernel store
    function void write_line(int unsigned line, logic [127:0] data);
      for (int w = 0; w < 4; w++) begin
        store_old[line*4 + w] = store_words[line*4 + w];
        store_words[line*4 + w] = data[w*32 +: 32];
        store_known[line*4 + w] = 1;
      end
    endfunction

    function void forget_line(int unsigned line);
      for (int w = 0; w < 4; w++) store_known[line*4 + w] = 0;
    endfunction

    // thread launch into an idle slot
    function void launch(int unsigned lane, int unsigned thread, int unsigned pc_word, longint now);
      thread_state th;
      th = threads[id(lane, thread)];
      th.clear();
      th.running = 1;
      th.pc = pc_word * 4;
      th.last_event = now;
      advance(lane, thread, now);
    endfunction

    // Hold a launched thread to the issue rate. Its registers are never busy, its lane has credits, and alone
    // means no other thread runs on the lane until it exits.
    function void pace(int unsigned lane, int unsigned thread, bit alone);
      threads[id(lane, thread)].paced = 1;
      threads[id(lane, thread)].paced_alone = alone;
    endfunction

    // the slot can take a new launch once nothing can still land on it
    function bit slot_quiet(int unsigned lane, int unsigned thread);
      thread_state th;
      th = threads[id(lane, thread)];
      if (th.running && !th.exiting) return 0;
      if (th.redirect_pending) return 0;
      foreach (th.busy[r]) if (th.busy[r]) return 0;
      if (th.arrival_open && !arrival_released(id(lane, thread))) return 0;
      return 1;
    endfunction

    // an arrival is released once every member has arrived as often
    function bit arrival_released(int unsigned global_id);
      thread_state th;
      th = threads[global_id];
      if (!th.arrival_open) return 1;
      if (th.arrival_free) return 1;
      return episode_complete(th.arrival_group, th.arrival_index, -1);
    endfunction

    function bit episode_complete(int unsigned group, int unsigned index, longint cutoff);
      for (int m = 0; m < LANES*THREADS; m++) begin
        if (member(group, m)) begin
          if (threads[m].arrival_time[group].size() < index) return 0;
          if (cutoff >= 0 && threads[m].arrival_time[group][index-1] >= cutoff) return 0;
        end
      end
      return 1;
    endfunction

    // run the thread through instructions that never leave the partition
    function void advance(int unsigned lane, int unsigned thread, longint now);
      thread_state th;
      decoded_t d;
      int unsigned gid;
      gid = id(lane, thread);
      th = threads[gid];
      while (th.running && !th.exiting && !th.redirect_pending) begin
        if (!store_known[th.pc/4]) break;
        d = decode(store_words[th.pc/4]);
        if (d.local_kind == LOCAL_NONE) break;
        case (d.local_kind)
          LOCAL_ARRIVE: arrive(gid, d.group, th.last_event);
          LOCAL_WAIT: begin
            if (th.arrival_open) begin
              th.waiting = 1;
              th.wait_group = th.arrival_group;
              th.wait_index = th.arrival_index;
              th.wait_free = th.arrival_free;
              th.arrival_open = 0;
            end else begin
              th.waiting = 1;
              th.wait_orphan = 1;
            end
          end
          LOCAL_EXIT: th.exiting = 1;
          default: ;
        endcase
        th.pc = (th.pc + 4) & 'h3fff;
      end
    endfunction

    function void arrive(int unsigned gid, int unsigned group, longint now);
      thread_state th;
      th = threads[gid];
      if (th.arrival_open && !th.arrival_free && !episode_complete(th.arrival_group, th.arrival_index, -1)) begin
        expected_errors[ERR_BAR_DUPLICATE] = 1;
        return;
      end
      if (th.arrival_open) begin
        note = $sformatf("kernel on thread %0d arrives twice without a wait; the model cannot order it", gid);
      end
      if (!member(group, gid)) begin
        expected_errors[ERR_BAR_NONMEMBER] = 1;
        th.arrival_open = 1;
        th.arrival_group = group;
        th.arrival_index = 0;
        th.arrival_free = 1;
        return;
      end
      th.arrival_count[group]++;
      th.arrival_time[group].push_back(now);
      th.arrival_open = 1;
      th.arrival_group = group;
      th.arrival_index = th.arrival_time[group].size();
      th.arrival_free = 0;
    endfunction

    // mask commit: removed members with an open arrival are released, counts restart
    function void commit_mask(int unsigned group, logic [31:0] words[LANES]);
      bit pending[LANES*THREADS];
      bit stays;
      for (int m = 0; m < LANES*THREADS; m++) begin
        thread_state th;
        th = threads[m];
        pending[m] = 0;
        if (th.arrival_open && !th.arrival_free && th.arrival_group == group
            && !episode_complete(group, th.arrival_index, -1)) pending[m] = 1;
        if (th.waiting && !th.wait_free && !th.wait_orphan && th.wait_group == group
            && !episode_complete(group, th.wait_index, -1)) pending[m] = 1;
      end
      for (int w = 0; w < LANES; w++) mask_words[group][w] = words[w];
      for (int m = 0; m < LANES*THREADS; m++) begin
        thread_state th;
        longint last;
        th = threads[m];
        stays = member(group, m);
        last = th.arrival_time[group].size() > 0 ? th.arrival_time[group][$] : 0;
        th.arrival_time[group].delete();
        if (pending[m] && stays) th.arrival_time[group].push_back(last);
        if (th.arrival_open && !th.arrival_free && th.arrival_group == group) begin
          if (pending[m] && !stays) th.arrival_free = 1;
          th.arrival_index = 1;
        end
        if (th.waiting && !th.wait_free && !th.wait_orphan && th.wait_group == group) begin
          if (pending[m] && !stays) th.wait_free = 1;
          th.wait_index = 1;
        end
      end
    endfunction

    // check one operation from the east port and execute it; returns an empty string when it matches
    function string receive(int unsigned lane, int unsigned thread, int unsigned pc_word, int unsigned op_class,
                            int unsigned funct3, int unsigned alt, int unsigned rd, int unsigned rs1,
                            int unsigned rs2, logic [31:0] imm, longint now, output writeback_t wb);
      thread_state th;
      decoded_t d;
      logic [31:0] instr;
      string where;
      int unsigned gid;

      wb.valid = 0;
      wb.thread = thread;
      wb.rd = 0;
      wb.pc_valid = 0;
      wb.pc = 0;
      gid = id(lane, thread);
      th = threads[gid];
      where = $sformatf("lane %0d thread %0d pc 0x%04x", lane, thread, pc_word * 4);

      if (!th.running || th.exiting) return {where, ": operation from a thread that is not running"};
      if (th.redirect_pending) return {where, ": operation before the control transfer's writeback"};
      if (now < th.redirect_time + PICK_TO_PORT + 1) return {where, ": operation too soon after its redirect"};
      if (pc_word * 4 != th.pc) return $sformatf("%s: expected pc 0x%04x", where, th.pc);
      if (!store_known[th.pc/4]) return {where, ": thread runs from a line that was never loaded"};

      // fields
      instr = store_words[th.pc/4];
      d = decode(instr);
      if (th.pc/16 != th.visit_line) begin
        th.visit_line = th.pc/16;
        th.visit_version = -1;
      end
      if (racing) begin
        decoded_t old_d;
        string verdict;
        old_d = decode(store_old[th.pc/4]);
        if (!fields_match(d, op_class, funct3, alt, rd, rs1, rs2, imm)
            && fields_match(old_d, op_class, funct3, alt, rd, rs1, rs2, imm)) begin
          instr = store_old[th.pc/4];
          d = old_d;
          verdict = line_version(gid, 0);
        end else if (!fields_match(old_d, op_class, funct3, alt, rd, rs1, rs2, imm)) begin
          verdict = line_version(gid, 1);
        end
        if (verdict != "") return {where, ": ", verdict};
      end
      if (!fields_match(d, op_class, funct3, alt, rd, rs1, rs2, imm)) begin
        return $sformatf("%s instr %08x: got class %s f3 %0d alt %0d rd %0d rs1 %0d rs2 %0d imm %08x, expected class %s f3 %0d alt %0d rd %0d rs1 %0d rs2 %0d imm %08x",
                         where, instr, class_name(op_class), funct3, alt, rd, rs1, rs2, imm,
                         class_name(d.op_class), d.funct3, d.alt, d.rd, d.rs1, d.rs2, d.imm);
      end

      // scoreboard
      if (d.reads_rs1 && d.rs1 != 0 && register_blocked(th, d.rs1, now)) return $sformatf("%s: picked while x%0d busy", where, d.rs1);
      if (d.reads_rs2 && d.rs2 != 0 && register_blocked(th, d.rs2, now)) return $sformatf("%s: picked while x%0d busy", where, d.rs2);
      if (d.rd != 0 && register_blocked(th, d.rd, now)) return $sformatf("%s: picked while destination x%0d busy", where, d.rd);

      // barrier
      if (th.waiting) begin
        string verdict;
        verdict = check_wait(gid, now);
        if (verdict != "") return {where, ": ", verdict};
      end

      // issue rate
      begin
        string verdict;
        verdict = check_issue(lane, thread, now);
        if (verdict != "") return {where, ": ", verdict};
      end
      if (th.pc/16 != th.last_op_pc/16 || th.ops == 0) th.line_entry = (th.pc/4) % 4;
      th.last_op = now;
      th.last_op_pc = th.pc;
      th.last_op_control = d.control;
      lane_op_time[lane].push_back(now);
      lane_op_thread[lane].push_back(thread);
      if (lane_op_time[lane].size() > 64) begin
        void'(lane_op_time[lane].pop_front());
        void'(lane_op_thread[lane].pop_front());
      end

      execute(lane, th, d, instr, wb);
      wb.thread = thread;
      th.ops++;
      th.last_event = now;
      if (d.rd != 0) begin
        th.busy[d.rd] = 1;
      end
      if (d.control) begin
        th.redirect_pending = 1;
      end else begin
        advance(lane, thread, now);
      end
      return "";
    endfunction

    // A fetched line is one version whole, and a thread never goes back to the old line once it ran the new one.
    function string line_version(int unsigned gid, int version);
      thread_state th;
      int key;
      th = threads[gid];
      key = gid * 1024 + th.visit_line;
      if (th.visit_version >= 0 && th.visit_version != version)
        return $sformatf("line %0d mixes old and new words", th.visit_line);
      th.visit_version = version;
      if (newest_version.exists(key) && newest_version[key] > version)
        return $sformatf("old line %0d after the new one", th.visit_line);
      newest_version[key] = version;
      if (!first_version.exists(key)) first_version[key] = version;
      return "";
    endfunction

    function void race_begin();
      newest_version.delete();
      first_version.delete();
      racing = 1;
    endfunction

    function int version_seen(int unsigned gid, int unsigned line);
      return first_version.exists(gid * 1024 + line) ? first_version[gid * 1024 + line] : -1;
    endfunction

    function bit fields_match(decoded_t d, int unsigned op_class, int unsigned funct3, int unsigned alt,
                              int unsigned rd, int unsigned rs1, int unsigned rs2, logic [31:0] imm);
      return d.op_class == op_class && d.funct3 == funct3 && d.alt == alt && d.rd == rd
             && d.rs1 == rs1 && d.rs2 == rs2 && d.imm == imm;
    endfunction

    function bit register_blocked(thread_state th, int unsigned r, longint now);
      if (th.busy[r]) return 1;
      return now < th.busy_clear_time[r] + PICK_TO_PORT + 1;
    endfunction

    // At most one operation every four cycles. A paced thread's next instruction in its line follows exactly four
    // cycles later, or later only while the lane sends another thread's operation at every edge in between. Alone
    // on its lane, a thread that entered its line at the first word keeps that rate into the next line.
    function string check_issue(int unsigned lane, int unsigned thread, longint now);
      thread_state th;
      bit follows;
      bit in_time;
      th = threads[id(lane, thread)];
      if (th.ops == 0) return "";
      if (now - th.last_op < ISSUE_INTERVAL)
        return $sformatf("operation %0d cycles after the thread's previous one, at most one every %0d",
                         now - th.last_op, ISSUE_INTERVAL);
      follows = !th.last_op_control && th.pc == th.last_op_pc + 4;
      in_time = th.pc/16 == th.last_op_pc/16 || (th.paced_alone && th.line_entry == 0);
      if (!th.paced || !follows || !in_time) return "";
      issue_checked++;
      if (now - th.last_op > ISSUE_INTERVAL) issue_shared++;
      for (longint at = th.last_op + ISSUE_INTERVAL; at < now; at++) begin
        bit taken;
        taken = 0;
        for (int i = 0; i < lane_op_time[lane].size(); i++) begin
          if (lane_op_time[lane][i] == at && lane_op_thread[lane][i] != thread) taken = 1;
        end
        if (!taken)
          return $sformatf("operation %0d cycles after the thread's previous one, with no other operation of the lane at edge %0d",
                           now - th.last_op, at);
      end
      return "";
    endfunction

    function string check_wait(int unsigned gid, longint now);
      thread_state th;
      th = threads[gid];
      th.waiting = 0;
      if (th.wait_orphan) begin
        th.wait_orphan = 0;
        return "left bar.wait without any arrival";
      end
      if (th.wait_free || th.wait_unchecked) return "";
      for (int m = 0; m < LANES*THREADS; m++) begin
        if (member(th.wait_group, m)) begin
          if (threads[m].arrival_time[th.wait_group].size() < th.wait_index)
            return $sformatf("left group %0d early: member %0d (lane %0d thread %0d) had not arrived",
                             th.wait_group, m, m / THREADS, m % THREADS);
          if (threads[m].arrival_time[th.wait_group][th.wait_index-1] >= now)
            return $sformatf("left group %0d early: member %0d arrived no earlier than cycle %0d",
                             th.wait_group, m, threads[m].arrival_time[th.wait_group][th.wait_index-1]);
        end
      end
      return "";
    endfunction

    // lane side of the writeback, as the bench drives it
    function void writeback_driven(int unsigned lane, int unsigned thread, int unsigned rd, bit pc_valid, longint now);
      thread_state th;
      th = threads[id(lane, thread)];
      if (rd != 0) begin
        th.busy[rd] = 0;
        th.busy_clear_time[rd] = now;
      end
      if (pc_valid) begin
        th.redirect_pending = 0;
        th.redirect_time = now;
        th.last_event = now;
        advance(lane, thread, now);
      end
    endfunction

    // functional execution, as the lane would do it
    function void execute(int unsigned lane, thread_state th, decoded_t d, logic [31:0] instr, output writeback_t wb);
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] result;
      logic [31:0] address;
      logic [31:0] next_pc;
      logic [63:0] product;
      bit taken;

      a = th.regs[instr[19:15]];
      b = th.regs[instr[24:20]];
      result = 0;
      next_pc = th.pc + 4;
      taken = 0;

      case (d.op_class)
        CLASS_OP: result = alu(d.funct3, d.alt, a, b);
        CLASS_OP_IMM: result = alu(d.funct3, d.funct3 == 5 ? d.alt : 0, a, d.imm);
        CLASS_LUI: result = d.imm;
        CLASS_AUIPC: result = th.pc + d.imm;
        CLASS_JAL: begin
          result = th.pc + 4;
          next_pc = th.pc + d.imm;
        end
        CLASS_JALR: begin
          result = th.pc + 4;
          next_pc = (a + d.imm) & ~32'd1;
        end
        CLASS_BRANCH: begin
          case (d.funct3)
            0: taken = a == b;
            1: taken = a != b;
            4: taken = $signed(a) < $signed(b);
            5: taken = $signed(a) >= $signed(b);
            6: taken = a < b;
            7: taken = a >= b;
            default: taken = 0;
          endcase
          if (taken) next_pc = th.pc + d.imm;
        end
        CLASS_LOAD: begin
          logic [31:0] word;
          address = a + d.imm;
          word = data_words[lane][(address / 4) % DATA_WORDS];
          case (d.funct3)
            0: result = sext({24'b0, word[address[1:0]*8 +: 8]}, 8);
            1: result = sext({16'b0, word[address[1]*16 +: 16]}, 16);
            4: result = {24'b0, word[address[1:0]*8 +: 8]};
            5: result = {16'b0, word[address[1]*16 +: 16]};
            default: result = word;
          endcase
        end
        CLASS_STORE: begin
          int unsigned index;
          address = a + d.imm;
          index = (address / 4) % DATA_WORDS;
          case (d.funct3)
            0: data_words[lane][index][address[1:0]*8 +: 8] = b[7:0];
            1: data_words[lane][index][address[1]*16 +: 16] = b[15:0];
            default: data_words[lane][index] = b;
          endcase
        end
        CLASS_MULDIV: begin
          case (d.funct3)
            0: begin product = $signed(a) * $signed(b); result = product[31:0]; end
            1: begin product = $signed({{32{a[31]}}, a}) * $signed({{32{b[31]}}, b}); result = product[63:32]; end
            2: begin product = $signed({{32{a[31]}}, a}) * $signed({32'b0, b}); result = product[63:32]; end
            3: begin product = {32'b0, a} * {32'b0, b}; result = product[63:32]; end
            4: result = (b == 0) ? 32'hffffffff : (a == 32'h80000000 && b == 32'hffffffff) ? a : $signed(a) / $signed(b);
            5: result = (b == 0) ? 32'hffffffff : a / b;
            6: result = (b == 0) ? a : (a == 32'h80000000 && b == 32'hffffffff) ? 0 : $signed(a) % $signed(b);
            default: result = (b == 0) ? a : a % b;
          endcase
        end
        default: result = 0;
      endcase

      next_pc = next_pc & 32'h3fff;
      if (d.rd != 0) th.regs[d.rd] = result;
      th.pc = d.control ? th.pc : next_pc;

      wb.valid = (d.rd != 0) || d.control;
      wb.rd = d.rd;
      wb.pc_valid = d.control;
      wb.pc = next_pc / 4;
      if (d.control) th.pc = next_pc;
    endfunction

    function logic [31:0] alu(int unsigned funct3, int unsigned alt, logic [31:0] a, logic [31:0] b);
      case (funct3)
        0: return alt ? a - b : a + b;
        1: return a << b[4:0];
        2: return ($signed(a) < $signed(b)) ? 1 : 0;
        3: return (a < b) ? 1 : 0;
        4: return a ^ b;
        5: return alt ? $signed(a) >>> b[4:0] : a >> b[4:0];
        6: return a | b;
        default: return a & b;
      endcase
    endfunction

  endclass

endpackage
