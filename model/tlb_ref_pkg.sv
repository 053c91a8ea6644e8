package tlb_ref_pkg;

  // response status
  localparam bit [1:0] RSP_OK = 2'd0;
  localparam bit [1:0] RSP_MISALIGNED = 2'd1;
  localparam bit [1:0] RSP_ABORTED = 2'd2;
  localparam bit [1:0] RSP_BUS_ERROR = 2'd3;

  // fault cause
  localparam bit [1:0] CAUSE_NOT_PRESENT = 2'd0;
  localparam bit [1:0] CAUSE_NOT_READABLE = 2'd1;
  localparam bit [1:0] CAUSE_TABLE_AT_L3 = 2'd2;
  localparam bit [1:0] CAUSE_LEAF_AT_L0 = 2'd3;

  // page size
  localparam bit [1:0] PAGE_4K = 2'd0;
  localparam bit [1:0] PAGE_2M = 2'd1;
  localparam bit [1:0] PAGE_1G = 2'd2;

  // software commands
  localparam bit [2:0] OP_INV_ALL = 3'd1;
  localparam bit [2:0] OP_INV_CTX = 3'd2;
  localparam bit [2:0] OP_INV_PAGE = 3'd3;
  localparam bit [2:0] OP_RESUME = 3'd4;
  localparam bit [2:0] OP_ABORT = 3'd5;

  // descriptor bits
  localparam bit [63:0] DESC_P = 64'h1;
  localparam bit [63:0] DESC_T = 64'h2;
  localparam bit [63:0] DESC_R = 64'h4;
  localparam bit [63:0] DESC_X = 64'h8;

  // register map
  localparam bit [11:0] REG_TBASE = 12'h000;
  localparam bit [11:0] REG_CMD_VPN_LO = 12'h040;
  localparam bit [11:0] REG_CMD_VPN_HI = 12'h044;
  localparam bit [11:0] REG_CMD = 12'h048;
  localparam bit [11:0] REG_STATUS = 12'h04C;
  localparam bit [11:0] REG_FAULT_STATUS = 12'h050;

  localparam int REPLAY_SLOTS = 64;

  typedef struct packed {
    bit fault;
    bit [1:0] cause;
    bit [1:0] level;
    bit [1:0] size;
    bit [27:0] ppn;
    bit [2:0] reads;
    bit [3:0][39:0] path;
  } walk_t;

  function automatic bit [35:0] size_mask(bit [1:0] size);
    case (size)
      PAGE_1G: return {{18{1'b1}}, 18'd0};
      PAGE_2M: return {{27{1'b1}}, 9'd0};
      default: return {36{1'b1}};
    endcase
  endfunction

  function automatic bit covers(bit [35:0] base, bit [1:0] size, bit [35:0] vpn);
    return ((base ^ vpn) & size_mask(size)) == 36'd0;
  endfunction

  function automatic bit [33:0] node_address(bit [1:0] size, bit [27:0] ppn, bit [47:0] va);
    case (size)
      PAGE_1G: return {ppn[27:18], va[29:6]};
      PAGE_2M: return {ppn[27:9], va[20:6]};
      default: return {ppn, va[11:6]};
    endcase
  endfunction

  function automatic bit same_result(walk_t a, walk_t b);
    if (a.fault != b.fault) return 0;
    if (a.fault) return a.cause == b.cause && a.level == b.level;
    return a.size == b.size && a.ppn == b.ppn;
  endfunction

  function automatic string describe(walk_t w);
    if (w.fault) return $sformatf("fault cause %0d level %0d", w.cause, w.level);
    return $sformatf("page %0s ppn %07h", w.size == PAGE_1G ? "1G" : w.size == PAGE_2M ? "2M" : "4K", w.ppn);
  endfunction

  class page_tables;
    bit [63:0] memory[bit [36:0]];
    bit [27:0] base[16];
    int tables_made = 0;

    function bit [63:0] read(bit [39:0] address);
      if (memory.exists(address[39:3])) return memory[address[39:3]];
      return 64'd0;
    endfunction

    function bit [27:0] new_table();
      new_table = 28'(tables_made * 32'h0A3C_5B27 + 32'h0100_0000);
      tables_made++;
    endfunction

    function walk_t walk(bit [3:0] ctx, bit [35:0] vpn);
      walk_t w;
      bit [27:0] table_ppn;
      bit [35:0] mask;
      w = '0;
      table_ppn = base[ctx];
      for (int level = 0; level < 4; level++) begin
        bit [8:0] index;
        bit [39:0] address;
        bit [63:0] descriptor;
        index = vpn[35 - 9 * level -: 9];
        address = {table_ppn, index, 3'b000};
        descriptor = read(address);
        w.path[level] = address;
        w.reads = 3'(level + 1);
        w.level = 2'(level);
        if (descriptor[0] == 1'b0) begin
          w.fault = 1;
          w.cause = CAUSE_NOT_PRESENT;
          return w;
        end
        if (descriptor[1]) begin
          if (level == 3) begin
            w.fault = 1;
            w.cause = CAUSE_TABLE_AT_L3;
            return w;
          end
          table_ppn = descriptor[39:12];
        end else begin
          if (level == 0) begin
            w.fault = 1;
            w.cause = CAUSE_LEAF_AT_L0;
            return w;
          end
          if (descriptor[2] == 1'b0) begin
            w.fault = 1;
            w.cause = CAUSE_NOT_READABLE;
            return w;
          end
          w.size = level == 1 ? PAGE_1G : level == 2 ? PAGE_2M : PAGE_4K;
          mask = size_mask(w.size);
          w.ppn = descriptor[39:12] & mask[27:0];
          return w;
        end
      end
      return w;
    endfunction

    // address of the descriptor at a level, building the tables above it
    function bit [39:0] descriptor_address(bit [3:0] ctx, bit [47:0] va, int level, bit build = 1);
      bit [27:0] table_ppn;
      table_ppn = base[ctx];
      for (int l = 0; l < level; l++) begin
        bit [39:0] address;
        bit [63:0] descriptor;
        address = {table_ppn, va[47 - 9 * l -: 9], 3'b000};
        descriptor = read(address);
        if (descriptor[0] == 1'b0 || descriptor[1] == 1'b0) begin
          if (!build) return '1;
          descriptor = {24'd0, new_table(), 12'd0} | DESC_P | DESC_T;
          memory[address[39:3]] = descriptor;
        end
        table_ppn = descriptor[39:12];
      end
      return {table_ppn, va[47 - 9 * level -: 9], 3'b000};
    endfunction
  endclass

  class request_record;
    int port;
    bit [15:0] ray;
    bit [47:0] va;
    bit [3:0] ctx;
    longint accepted;
    bit misaligned;
    walk_t outcomes[$];
  endclass

  class translation_record;
    bit [3:0] ctx;
    bit [35:0] base;
    bit [1:0] size;
    bit [27:0] ppn;
    longint born;
    longint died = -1;
    longint removed = -1;
  endclass

  class command_record;
    bit [2:0] op;
    bit [3:0] ctx;
    bit [35:0] vpn;
    longint issued;
    longint acknowledged = -1;
  endclass

  class tlb_reference;
    page_tables tables;
    request_record outstanding[int];
    request_record retired[$];
    translation_record live[$];
    translation_record every[$];
    translation_record pages[longint][$];
    command_record aborts[$];
    longint error_time[$];
    bit [39:0] error_address[$];
    int fault_records;
    longint now;

    function new();
      tables = new();
    endfunction

    function int key(int port, bit [15:0] ray);
      return port * 65536 + int'(ray);
    endfunction

    function longint page_key(bit [3:0] ctx, bit [1:0] size, bit [35:0] base);
      return longint'({ctx, size, base & size_mask(size)});
    endfunction

    function void note_translation(bit [3:0] ctx, bit [35:0] vpn, walk_t w);
      translation_record record;
      longint k;
      if (w.fault) return;
      k = page_key(ctx, w.size, vpn);
      if (pages.exists(k)) begin
        translation_record same[$];
        same = pages[k];
        foreach (same[i]) begin
          if (same[i].died < 0 && same[i].removed < 0 && same[i].ppn == w.ppn) return;
        end
      end
      record = new();
      record.ctx = ctx;
      record.base = vpn & size_mask(w.size);
      record.size = w.size;
      record.ppn = w.ppn;
      record.born = now;
      pages[k].push_back(record);
      live.push_back(record);
      every.push_back(record);
    endfunction

    function void add_outcome(request_record request, walk_t w);
      foreach (request.outcomes[i]) begin
        if (same_result(request.outcomes[i], w) && request.outcomes[i].path == w.path) return;
      end
      request.outcomes.push_back(w);
      note_translation(request.ctx, request.va[47:12], w);
    endfunction

    // tables changed: retire translations that no longer hold, widen what pending requests may see
    function void tables_changed();
      translation_record still[$];
      foreach (live[i]) begin
        walk_t w;
        w = tables.walk(live[i].ctx, live[i].base);
        if (w.fault || w.size != live[i].size || w.ppn != live[i].ppn) live[i].died = now;
        else still.push_back(live[i]);
      end
      live = still;
      foreach (outstanding[k]) begin
        if (!outstanding[k].misaligned) add_outcome(outstanding[k], tables.walk(outstanding[k].ctx, outstanding[k].va[47:12]));
      end
    endfunction

    function void write_descriptor(bit [39:0] address, bit [63:0] descriptor);
      tables.memory[address[39:3]] = descriptor;
      tables_changed();
    endfunction

    // page building for stimulus
    int pages_made[3] = '{0, 0, 0};

    // odd multipliers spread every address bit while no two pages of one size share a number
    function bit [27:0] fresh_ppn(bit [1:0] size);
      bit [31:0] spread;
      spread = pages_made[size] * 32'h09E3_779B + 32'h0020_0000;
      pages_made[size]++;
      case (size)
        PAGE_1G: return {spread[9:0], 18'd0};
        PAGE_2M: return {spread[18:0], 9'd0};
        default: return spread[27:0];
      endcase
    endfunction

    function void map_page(bit [3:0] ctx, bit [47:0] va, bit [1:0] size, bit executable);
      bit [39:0] address;
      address = tables.descriptor_address(ctx, va, size == PAGE_1G ? 1 : size == PAGE_2M ? 2 : 3);
      write_descriptor(address, {24'd0, fresh_ppn(size), 12'd0} | DESC_P | DESC_R | (executable ? DESC_X : 64'd0));
    endfunction

    // returns the descriptor that was there, which fixes the page again
    function bit [63:0] break_descriptor(bit [3:0] ctx, bit [47:0] va, int level, bit [1:0] cause, output bit [39:0] address);
      bit [63:0] good;
      bit [63:0] bad;
      address = tables.descriptor_address(ctx, va, level);
      good = tables.read(address);
      case (cause)
        CAUSE_NOT_READABLE: bad = good & ~DESC_R;
        CAUSE_TABLE_AT_L3: bad = good | DESC_T;
        CAUSE_LEAF_AT_L0: bad = (good & ~DESC_T) | DESC_R;
        default: bad = good & ~DESC_P;
      endcase
      write_descriptor(address, bad);
      return good;
    endfunction

    function void set_base(bit [3:0] ctx, bit [27:0] ppn);
      tables.base[ctx] = ppn;
      tables_changed();
    endfunction

    function string accept(int port, bit [15:0] ray, bit [47:0] va, bit [3:0] ctx);
      request_record request;
      int k;
      k = key(port, ray);
      if (outstanding.exists(k)) return $sformatf("port %0d ray %04h reused while outstanding", port, ray);
      request = new();
      request.port = port;
      request.ray = ray;
      request.va = va;
      request.ctx = ctx;
      request.accepted = now;
      request.misaligned = va[5:0] != 6'd0;
      if (!request.misaligned) add_outcome(request, tables.walk(ctx, va[47:12]));
      outstanding[k] = request;
      return "";
    endfunction

    function longint accepted_at(int port, bit [15:0] ray);
      int k;
      k = key(port, ray);
      if (outstanding.exists(k)) return outstanding[k].accepted;
      return -1;
    endfunction

    function bit translation_allowed(request_record request, bit [33:0] pa);
      for (int size = 0; size < 3; size++) begin
        longint k;
        k = page_key(request.ctx, 2'(size), request.va[47:12]);
        if (pages.exists(k)) begin
          translation_record candidates[$];
          candidates = pages[k];
          foreach (candidates[i]) begin
            translation_record record;
            record = candidates[i];
            if (record.born <= now && (record.removed < 0 || record.removed > request.accepted)
                && node_address(record.size, record.ppn, request.va) == pa) return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit abort_allowed(request_record request);
      bit faulted;
      faulted = 0;
      foreach (request.outcomes[i]) faulted |= request.outcomes[i].fault;
      if (!faulted) return 0;
      foreach (aborts[i]) begin
        if (aborts[i].ctx == request.ctx && aborts[i].vpn == request.va[47:12] && aborts[i].issued <= now
            && (aborts[i].acknowledged < 0 || aborts[i].acknowledged > request.accepted)) return 1;
      end
      return 0;
    endfunction

    // a beat that ended a walk with an error may also end walks that merged with it shortly after
    function bit bus_error_allowed(request_record request);
      foreach (error_time[e]) begin
        if (error_time[e] >= request.accepted - 64 && error_time[e] <= now) begin
          foreach (request.outcomes[i]) begin
            for (int level = 0; level < int'(request.outcomes[i].reads); level++) begin
              if (request.outcomes[i].path[level] == error_address[e]) return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    function string expected(request_record request);
      walk_t w;
      w = tables.walk(request.ctx, request.va[47:12]);
      if (request.misaligned) return "MISALIGNED";
      if (w.fault) return describe(w);
      return $sformatf("pa %09h (%0s)", node_address(w.size, w.ppn, request.va), describe(w));
    endfunction

    function string respond(int port, bit [15:0] ray, bit [33:0] pa, bit [1:0] status);
      request_record request;
      int k;
      string where;
      k = key(port, ray);
      if (!outstanding.exists(k)) return $sformatf("port %0d response ray %04h status %0d has no outstanding request", port, ray, status);
      request = outstanding[k];
      outstanding.delete(k);
      retired.push_back(request);
      if (retired.size() > 4096) void'(retired.pop_front());
      where = $sformatf("port %0d ray %04h ctx %0d va %012h accepted %0d", port, ray, request.ctx, request.va, request.accepted);
      if (status != RSP_OK && pa != 34'd0) return $sformatf("%0s: status %0d with pa %09h, expected pa 0", where, status, pa);
      if (request.misaligned != (status == RSP_MISALIGNED))
        return $sformatf("%0s: status %0d, expected %0s", where, status, expected(request));
      case (status)
        RSP_OK: begin
          if (!translation_allowed(request, pa)) return $sformatf("%0s: pa %09h, expected %0s", where, pa, expected(request));
        end
        RSP_ABORTED: begin
          if (!abort_allowed(request)) return $sformatf("%0s: ABORTED with no abort of its page, expected %0s", where, expected(request));
        end
        RSP_BUS_ERROR: begin
          if (!bus_error_allowed(request)) return $sformatf("%0s: BUS_ERROR with no error beat on its walk, expected %0s", where, expected(request));
        end
        default: ;
      endcase
      return "";
    endfunction

    function bit record_matches(request_record request, bit [3:0] ctx, bit [35:0] vpn, bit [1:0] cause, bit [1:0] level);
      if (request.misaligned || request.ctx != ctx || request.va[47:12] != vpn) return 0;
      foreach (request.outcomes[i]) begin
        if (request.outcomes[i].fault && request.outcomes[i].cause == cause && request.outcomes[i].level == level) return 1;
      end
      return 0;
    endfunction

    // a late record can name a request that a resume of an earlier record has already answered
    function string fault_record(bit [63:0] data);
      bit [35:0] vpn;
      bit [3:0] ctx;
      bit [1:0] cause;
      bit [1:0] level;
      int port;
      vpn = data[35:0];
      ctx = data[39:36];
      cause = data[41:40];
      level = data[43:42];
      port = int'(data[45:44]);
      fault_records++;
      if (data[63:46] != 18'd0) return $sformatf("fault record %016h has bits 63:46 set", data);
      foreach (outstanding[k]) begin
        if (outstanding[k].port == port && record_matches(outstanding[k], ctx, vpn, cause, level)) return "";
      end
      foreach (retired[i]) begin
        if (retired[i].port == port && record_matches(retired[i], ctx, vpn, cause, level)) return "";
      end
      return $sformatf("fault record %016h (port %0d ctx %0d vpn %09h cause %0d level %0d) matches no request, tables give %0s",
                       data, port, ctx, vpn, cause, level, describe(tables.walk(ctx, vpn)));
    endfunction

    function string address_read(bit [39:0] address);
      if (address[2:0] != 3'd0) return $sformatf("araddr %010h is not 8-byte aligned", address);
      foreach (outstanding[k]) begin
        request_record request;
        request = outstanding[k];
        foreach (request.outcomes[i]) begin
          for (int level = 0; level < int'(request.outcomes[i].reads); level++) begin
            if (request.outcomes[i].path[level] == address) return "";
          end
        end
      end
      return $sformatf("araddr %010h is on the walk of no outstanding request", address);
    endfunction

    function void bus_error(bit [39:0] address);
      error_time.push_back(now);
      error_address.push_back(address);
    endfunction

    function command_record issue(bit [2:0] op, bit [3:0] ctx, bit [35:0] vpn);
      command_record command;
      command = new();
      command.op = op;
      command.ctx = ctx;
      command.vpn = vpn;
      command.issued = now;
      if (op == OP_ABORT) aborts.push_back(command);
      return command;
    endfunction

    // only translations that had left the tables before the command can be counted as gone
    function void acknowledge(command_record command);
      command.acknowledged = now;
      if (command.op < OP_INV_ALL || command.op > OP_INV_PAGE) return;
      foreach (every[i]) begin
        translation_record record;
        bit match;
        record = every[i];
        case (command.op)
          OP_INV_ALL: match = 1;
          OP_INV_CTX: match = record.ctx == command.ctx;
          default: match = record.ctx == command.ctx && covers(record.base, record.size, command.vpn);
        endcase
        if (match && record.removed < 0 && record.died >= 0 && record.died < command.issued) record.removed = now;
      end
    endfunction

    function void core_reset();
      outstanding.delete();
      retired.delete();
      foreach (every[i]) begin
        if (every[i].removed < 0) every[i].removed = now;
      end
      live.delete();
      fault_records = 0;
    endfunction

    function int pending();
      return outstanding.size();
    endfunction

    // requests that could still translate are listed ahead of parked ones
    function string pending_list(int limit);
      string text;
      int count;
      text = "";
      count = 0;
      foreach (outstanding[k]) begin
        walk_t w;
        w = tables.walk(outstanding[k].ctx, outstanding[k].va[47:12]);
        if (count < limit && !w.fault) text = {text, $sformatf("\n  port %0d ray %04h ctx %0d va %012h accepted %0d expected %0s", outstanding[k].port,
                                                   outstanding[k].ray, outstanding[k].ctx, outstanding[k].va, outstanding[k].accepted,
                                                   expected(outstanding[k]))};
        if (!w.fault) count++;
      end
      foreach (outstanding[k]) begin
        walk_t w;
        w = tables.walk(outstanding[k].ctx, outstanding[k].va[47:12]);
        if (count < limit && w.fault) text = {text, $sformatf("\n  port %0d ray %04h ctx %0d va %012h accepted %0d expected %0s", outstanding[k].port,
                                                   outstanding[k].ray, outstanding[k].ctx, outstanding[k].va, outstanding[k].accepted,
                                                   expected(outstanding[k]))};
        if (w.fault) count++;
      end
      return text;
    endfunction
  endclass

endpackage
