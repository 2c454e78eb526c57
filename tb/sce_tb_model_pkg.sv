`timescale 1ns/1ps

package sce_tb_model_pkg;

  localparam int LINES        = 64;
  localparam int MAX_COUNT    = 16383;
  localparam int COPIER_IDS   = 32;

  localparam bit [1:0] STATUS_OK        = 2'd0;
  localparam bit [1:0] STATUS_ZERO      = 2'd1;
  localparam bit [1:0] STATUS_SATURATED = 2'd2;
  localparam bit [1:0] STATUS_UNDERFLOW = 2'd3;

  // Map states seen by the mapping unit
  localparam int MAP_NONE     = 0;
  localparam int MAP_CREATING = 1;
  localparam int MAP_LIVE     = 2;
  localparam int MAP_DELETING = 3;
  localparam int MAP_DEAD     = 4;

  // Page states
  localparam int PAGE_UNUSED   = 0;
  localparam int PAGE_POOL     = 1;
  localparam int PAGE_USED     = 2;
  localparam int PAGE_RELEASED = 3;

  typedef struct {
    bit          write;
    int          map;
    int          line;
    int unsigned page;
    int          tag;
    int unsigned token;
    longint      accept_cycle;
    bit          sole;
    int          page_stamp;
    bit          stale;
    bit          expect_redirect;
  } host_record_t;

  typedef struct {
    bit          decrement;
    int          map;
    int          new_map;
    int unsigned page;
    bit          expect_redirect;
    longint      accept_cycle;
  } update_record_t;

  // A remap transferred on the remap port, with the edge at which the block samples its remap_ack (-1 before the
  // mapping unit sends it)
  typedef struct {
    int          map;
    int unsigned old_page;
    longint      ack_edge;
  } remap_record_t;

  function automatic longint line_key(int unsigned page, int line);
    return (longint'(page) << 6) | longint'(line);
  endfunction

  function automatic int unsigned initial_token(int unsigned page, int line, int unsigned epoch);
    int unsigned value;
    value = page * 32'h9E37_79B1 + line * 32'h85EB_CA6B + epoch * 32'hC2B2_AE35;
    return value | 32'h8000_0000;
  endfunction

  // Copy-table hash of the specification
  function automatic int copy_bank(int unsigned page);
    return page[0] ^ page[6] ^ page[12] ^ page[18] ^ page[24];
  endfunction

  function automatic int copy_set(int unsigned page);
    return int'(page[6:1] ^ page[12:7] ^ page[18:13] ^ page[24:19]);
  endfunction

  // The outside world's meaning: mapping unit, page sharing, DRAM contents, copies
  class sce_reference;

    longint cycle;
    int     errors;
    int     error_limit;
    int unsigned epoch;
    int unsigned next_token;

    // mapping unit
    int unsigned map_page[int];
    int          map_state[int];
    int          map_pending_ops[int];
    int          map_pending_writes[int];
    int          map_clones[int];
    int          map_list[$];
    int          next_map;

    // logical content per map and line, DRAM content per page and line
    int unsigned logical[longint];
    int unsigned memory[longint];

    // counts: nominal assumes no deferred decrement has happened yet
    int          nominal[int unsigned];
    int          deferred_low[int unsigned];
    int          deferred_high[int unsigned];
    int          page_state[int unsigned];
    int          page_stamp[int unsigned];
    int          updates_in_flight[int unsigned];
    bit          zero_expected[int unsigned];
    bit          unchecked_release[int unsigned];
    bit          from_break[int unsigned];
    bit [63:0]   host_written[int unsigned];
    int          owner[int unsigned];
    int          pool_count;

    // copies keyed by destination page
    bit          copy_exists[int unsigned];
    int unsigned copy_source[int unsigned];
    bit [63:0]   copy_done_lines[int unsigned];
    bit [63:0]   copy_issued_lines[int unsigned];
    bit          copy_complete[int unsigned];
    bit          copier_busy[COPIER_IDS];
    int unsigned copier_destination[COPIER_IDS];
    int          copier_line[COPIER_IDS];
    int unsigned copier_token[COPIER_IDS];

    // ordered traffic
    host_record_t   host_accepted[$];
    update_record_t update_accepted[$];
    // remaps in transfer order whose ack the block has not sampled before the current edge
    remap_record_t  remaps_unacked[$];

    // counters seen at the ports since the last counter clear
    int          host_ops;
    int          update_ops;
    int          breaks;
    int          copy_lines;
    int          releases;
    int          copies_finished;

    // URGENT EXEMPT, CONTROL[2] (release 1.4)
    // The bit as the register file holds it (what CONTROL reads), as the core side holds it once a write or a reset
    // has crossed (exempt_sure low while it may be crossing), and the cycle in which each copy was seen to finish.
    // A core reset keeps the bit, as CONTROL does.
    bit          exempt_cfg;
    bit          exempt_core;
    bit          exempt_sure;
    longint      copy_finish_cycle[int unsigned];

    function new();
      exempt_cfg = 1'b0;
      exempt_core = 1'b0;
      exempt_sure = 1'b1;
      error_limit = 12;
      epoch = 1;
      next_token = 1;
      next_map = 1;
      clear_all();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("BENCH ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    function void clear_all();
      map_page.delete();
      map_state.delete();
      map_pending_ops.delete();
      map_pending_writes.delete();
      map_clones.delete();
      map_list.delete();
      logical.delete();
      memory.delete();
      nominal.delete();
      deferred_low.delete();
      deferred_high.delete();
      page_state.delete();
      page_stamp.delete();
      updates_in_flight.delete();
      zero_expected.delete();
      unchecked_release.delete();
      from_break.delete();
      host_written.delete();
      owner.delete();
      pool_count = 0;
      copy_exists.delete();
      copy_source.delete();
      copy_done_lines.delete();
      copy_issued_lines.delete();
      copy_complete.delete();
      copy_finish_cycle.delete();
      for (int i = 0; i < COPIER_IDS; i++) begin
        copier_busy[i] = 1'b0;
        copier_destination[i] = 0;
        copier_line[i] = 0;
        copier_token[i] = 0;
      end
      host_accepted.delete();
      update_accepted.delete();
      remaps_unacked.delete();
      clear_counters();
    endfunction

    function void clear_counters();
      host_ops = 0;
      update_ops = 0;
      breaks = 0;
      copy_lines = 0;
      releases = 0;
      copies_finished = 0;
    endfunction

    // A core reset ends the session on every data port: in-flight work is lost
    function void core_reset();
      clear_all();
      epoch++;
    endfunction

    // WORLD SET-UP

    function int unsigned get_state(int unsigned page);
      if (!page_state.exists(page)) begin
        return PAGE_UNUSED;
      end
      return page_state[page];
    endfunction

    function int get_map_state(int map);
      if (!map_state.exists(map)) begin
        return MAP_NONE;
      end
      return map_state[map];
    endfunction

    function int new_map_id();
      int map;
      map = next_map;
      next_map++;
      map_list.push_back(map);
      map_state[map] = MAP_NONE;
      map_pending_ops[map] = 0;
      map_pending_writes[map] = 0;
      map_clones[map] = 0;
      return map;
    endfunction

    // A page in use at the start with its count taken from the metadata store
    function void add_page(int unsigned page, int count);
      page_state[page] = PAGE_USED;
      nominal[page] = count;
      deferred_low[page] = 0;
      deferred_high[page] = 0;
      host_written[page] = '0;
      page_stamp[page] = 0;
      updates_in_flight[page] = 0;
    endfunction

    function int add_map(int unsigned page);
      int map;
      map = new_map_id();
      map_state[map] = MAP_LIVE;
      map_page[map] = page;
      for (int line = 0; line < LINES; line++) begin
        logical[line_key(map, line)] = initial_token(page, line, epoch);
      end
      return map;
    endfunction

    function int unsigned read_memory(int unsigned page, int line);
      longint key;
      key = line_key(page, line);
      if (memory.exists(key)) begin
        return memory[key];
      end
      return initial_token(page, line, epoch);
    endfunction

    // FREE LIST

    function void pool_add(int unsigned page);
      if (get_state(page) == PAGE_POOL) begin
        fail($sformatf("page 0x%07h pushed twice to the free list", page));
      end
      if (get_state(page) == PAGE_USED) begin
        fail($sformatf("bench pushed page 0x%07h that is in use", page));
      end
      page_state[page] = PAGE_POOL;
      pool_count++;
    endfunction

    function void pool_forget(int unsigned page);
      if (get_state(page) == PAGE_POOL) begin
        page_state[page] = PAGE_UNUSED;
        pool_count--;
      end
    endfunction

    // First sight of a page taken from the free list: its count was set to 1
    function bit adopt(int unsigned page, int map, string where);
      if (get_state(page) != PAGE_POOL) begin
        fail($sformatf("%s names page 0x%07h for map %0d, which is neither owned by the map nor on the free list (state %0d)",
                       where, page, map, get_state(page)));
        return 1'b0;
      end
      if (copies_into_set(copy_bank(page), copy_set(page)) >= 4) begin
        fail($sformatf("page 0x%07h taken from the free list while its copy-table set (bank %0d set %0d) holds four active copies",
                       page, copy_bank(page), copy_set(page)));
      end
      pool_count--;
      page_state[page] = PAGE_USED;
      nominal[page] = 1;
      deferred_low[page] = 0;
      deferred_high[page] = 0;
      host_written[page] = '0;
      zero_expected[page] = 1'b0;
      if (page_stamp.exists(page)) begin
        page_stamp[page] = page_stamp[page] + 1;
      end else begin
        page_stamp[page] = 1;
      end
      updates_in_flight[page] = 0;
      owner[page] = map;
      from_break[page] = 1'b1;
      breaks++;
      return 1'b1;
    endfunction

    function bit owned_by(int unsigned page, int map);
      if (map_page.exists(map) && map_page[map] == page) begin
        return 1'b1;
      end
      return owner.exists(page) && owner[page] == map;
    endfunction

    function bit has_pending_page(int map);
      foreach (owner[page]) begin
        if (owner[page] == map) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int count_low(int unsigned page);
      return nominal[page] - deferred_high[page] - copies_may_be_finished_from(page);
    endfunction

    function int count_high(int unsigned page);
      return nominal[page] - deferred_low[page];
    endfunction

    // HOST PORT

    function int unsigned fresh_token();
      int unsigned token;
      token = next_token;
      next_token++;
      if (next_token >= 32'h8000_0000) begin
        next_token = 1;
      end
      return token;
    endfunction

    function void host_translated(bit write, int map);
      map_pending_ops[map]++;
      if (write) begin
        map_pending_writes[map]++;
      end
    endfunction

    function void host_accept(bit write, int map, int line, int unsigned page, int tag, bit stale);
      host_record_t record;
      record.write = write;
      record.map = map;
      record.line = line;
      record.page = page;
      record.tag = tag;
      record.accept_cycle = cycle;
      record.stale = stale;
      record.page_stamp = 0;
      if (page_stamp.exists(page)) begin
        record.page_stamp = page_stamp[page];
      end
      record.sole = 1'b0;
      record.expect_redirect = (has_pending_page(map) && map_page.exists(map) && map_page[map] == page)
                               || remap_unacked(map, page);
      if (write) begin
        record.token = fresh_token();
        logical[line_key(map, line)] = record.token;
        if (get_state(page) == PAGE_USED && !stale && map_page.exists(map) && map_page[map] == page
            && !has_pending_page(map) && updates_in_flight[page] == 0 && count_high(page) <= 1) begin
          record.sole = 1'b1;
        end
      end else begin
        record.token = logical[line_key(map, line)];
      end
      host_accepted.push_back(record);
      host_ops++;
    endfunction

    // Returns 1 for a write that broke its page
    function bit forward(bit write, int unsigned page, int line, int tag, output host_record_t record);
      bit broke;
      broke = 1'b0;
      if (host_accepted.size() == 0) begin
        fail($sformatf("forward of tag 0x%03h with no host request outstanding", tag));
        record.map = -1;
        return 1'b0;
      end
      record = host_accepted.pop_front();
      if (record.tag != tag || record.write != write || record.line != line) begin
        fail($sformatf("forward out of order or corrupted: got op %0d page 0x%07h line %0d tag 0x%03h, expected op %0d line %0d tag 0x%03h (map %0d)",
                       write, page, line, tag, record.write, record.line, record.tag, record.map));
        return 1'b0;
      end
      map_pending_ops[record.map]--;
      if (write) begin
        map_pending_writes[record.map]--;
        if (!owned_by(page, record.map)) begin
          if (!adopt(page, record.map, "breaking write")) begin
            return 1'b0;
          end
          broke = 1'b1;
          if (record.sole) begin
            fail($sformatf("write tag 0x%03h of map %0d broke page 0x%07h whose count was at most 1 (nominal %0d, deferred decrements seen %0d)",
                           tag, record.map, record.page, nominal[record.page], deferred_low[record.page]));
          end
        end else begin
          if (record.expect_redirect && page == record.page) begin
            fail($sformatf("write tag 0x%03h of map %0d went to page 0x%07h after that map's break to another page was forwarded (pending remap not applied)",
                           tag, record.map, page));
          end
          if (page == record.page && updates_in_flight[page] == 0 && page_stamp[page] == record.page_stamp
              && count_low(page) >= 2) begin
            fail($sformatf("write tag 0x%03h of map %0d went in place to page 0x%07h line %0d whose count is at least %0d",
                           tag, record.map, page, line, count_low(page)));
          end
          if (copy_exists.exists(page) && copy_exists[page] && copy_issued_lines[page][line]) begin
            fail($sformatf("write to page 0x%07h line %0d forwarded while the copy of that line is issued and not done",
                           page, line));
          end
        end
        memory[line_key(page, line)] = record.token;
        host_written[page][line] = 1'b1;
        check_copy_complete(page);
      end else begin
        int unsigned value;
        value = read_memory(page, line);
        if (value != record.token) begin
          fail($sformatf("read tag 0x%03h of map %0d line %0d forwarded to page 0x%07h reads token 0x%08h, expected 0x%08h (last write of the map, or the initial content)",
                         tag, record.map, line, page, value, record.token));
        end
      end
      return broke;
    endfunction

    // REMAP PORT

    function void remap(int map, int unsigned old_page, int unsigned new_page);
      remap_record_t record;
      if (!map_page.exists(map)) begin
        fail($sformatf("remap of unknown map %0d (0x%07h -> 0x%07h)", map, old_page, new_page));
        return;
      end
      record.map = map;
      record.old_page = old_page;
      record.ack_edge = -1;
      remaps_unacked.push_back(record);
      if (map_state.exists(map) && map_state[map] == MAP_DEAD && get_state(new_page) != PAGE_USED) begin
        // the map was deleted and its new page already released
        map_page[map] = new_page;
        return;
      end
      if (map_page[map] != old_page) begin
        fail($sformatf("remap of map %0d names old page 0x%07h, the mapping unit has 0x%07h",
                       map, old_page, map_page[map]));
      end
      if (!(owner.exists(new_page) && owner[new_page] == map)) begin
        void'(adopt(new_page, map, "remap"));
      end
      owner.delete(new_page);
      map_page[map] = new_page;
      if (copy_exists.exists(new_page) && copy_exists[new_page]) begin
        if (copy_source[new_page] != old_page) begin
          fail($sformatf("copy to page 0x%07h has source 0x%07h, its remap names 0x%07h",
                         new_page, copy_source[new_page], old_page));
        end
      end else begin
        open_copy(new_page, old_page);
      end
    endfunction

    // The mapping unit sends remap_ack for the oldest remap of the map not yet acknowledged; the block samples it
    // at ack_edge. Remaps whose ack was sampled before the current edge are dropped.
    function void remap_acked(int map, longint ack_edge);
      for (int i = remaps_unacked.size() - 1; i >= 0; i--) begin
        if (remaps_unacked[i].ack_edge >= 0 && remaps_unacked[i].ack_edge < cycle) begin
          remaps_unacked.delete(i);
        end
      end
      foreach (remaps_unacked[i]) begin
        if (remaps_unacked[i].map == map && remaps_unacked[i].ack_edge < 0) begin
          remaps_unacked[i].ack_edge = ack_edge;
          return;
        end
      end
    endfunction

    // Interface, Where requests meet, remap_ack and a request of that map: a request accepted in the same cycle as
    // the ack, or earlier, is still redirected. A request of the map with the old page of a remap is redirected when
    // it is accepted after the remap's transfer and no later than the edge that samples the remap's ack.
    function bit remap_unacked(int map, int unsigned page);
      foreach (remaps_unacked[i]) begin
        if (remaps_unacked[i].map == map && remaps_unacked[i].old_page == page
            && (remaps_unacked[i].ack_edge < 0 || cycle <= remaps_unacked[i].ack_edge)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // COPIES

    function void open_copy(int unsigned destination, int unsigned source);
      copy_exists[destination] = 1'b1;
      copy_source[destination] = source;
      copy_done_lines[destination] = '0;
      copy_issued_lines[destination] = '0;
      copy_complete[destination] = 1'b0;
      check_copy_complete(destination);
    endfunction

    function void check_copy_complete(int unsigned destination);
      if (!copy_exists.exists(destination) || !copy_exists[destination] || copy_complete[destination]) begin
        return;
      end
      if ((copy_done_lines[destination] | host_written[destination]) == '1) begin
        finish_copy(destination);
      end
    endfunction

    function void finish_copy(int unsigned destination);
      int unsigned source;
      copy_complete[destination] = 1'b1;
      copy_finish_cycle[destination] = cycle;
      source = copy_source[destination];
      if (deferred_high.exists(source)) begin
        deferred_high[source]++;
      end
      copies_finished++;
    endfunction

    function bit copy_active_from(int unsigned source);
      foreach (copy_exists[destination]) begin
        if (copy_exists[destination] && !copy_complete[destination] && copy_source[destination] == source) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // A copy may have retired inside the block before the forward of a host write that completed it, because
    // the write marks its line when it is decided; such writes are accepted and not yet forwarded.
    function bit copy_may_be_finished(int unsigned destination);
      bit [63:0] missing;
      // a destination that reached zero cancels its copy, and its release follows the source's decrement
      if ((zero_expected.exists(destination) && zero_expected[destination])
          || (nominal.exists(destination) && nominal[destination] - deferred_high[destination] <= 0)) begin
        return 1'b1;
      end
      missing = ~(copy_done_lines[destination] | host_written[destination]);
      foreach (host_accepted[i]) begin
        if (host_accepted[i].write) begin
          missing[host_accepted[i].line] = 1'b0;
        end
      end
      return missing == '0;
    endfunction

    function int copies_may_be_finished_from(int unsigned source);
      int found;
      found = 0;
      foreach (copy_exists[destination]) begin
        if (copy_exists[destination] && !copy_complete[destination] && copy_source[destination] == source
            && copy_may_be_finished(destination)) begin
          found++;
        end
      end
      return found;
    endfunction

    function bit copy_unfinished_from(int unsigned source);
      foreach (copy_exists[destination]) begin
        if (copy_exists[destination] && !copy_complete[destination] && copy_source[destination] == source
            && !copy_may_be_finished(destination)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void copy_request(int unsigned source, int unsigned destination, int line, int id);
      if (id >= COPIER_IDS) begin
        fail($sformatf("copy request with id %0d", id));
        return;
      end
      if (copier_busy[id]) begin
        fail($sformatf("copier %0d issued line %0d of page 0x%07h with line %0d of 0x%07h still outstanding",
                       id, line, destination, copier_line[id], copier_destination[id]));
      end
      // A copy into a page is cancelled and retires before the page's release, so no line may name a page
      // released and not yet taken again. The line is kept as the copier's outstanding one, so that its
      // copy_done counts for no copy.
      if (get_state(destination) == PAGE_RELEASED || get_state(destination) == PAGE_POOL) begin
        fail($sformatf("copier %0d issued line %0d of page 0x%07h from 0x%07h after the release of that page: no copy into it is active",
                       id, line, destination, source));
        copier_busy[id] = 1'b1;
        copier_destination[id] = destination;
        copier_line[id] = line;
        copier_token[id] = read_memory(source, line);
        return;
      end
      if (get_state(destination) != PAGE_USED || host_written[destination] == '0) begin
        fail($sformatf("copy request to page 0x%07h line %0d before its breaking write was forwarded", destination, line));
      end
      if (!(copy_exists.exists(destination) && copy_exists[destination])) begin
        open_copy(destination, source);
      end
      if (copy_source[destination] != source) begin
        fail($sformatf("copy request to page 0x%07h from 0x%07h, the copy's source is 0x%07h",
                       destination, source, copy_source[destination]));
      end
      if (copy_complete[destination]) begin
        fail($sformatf("copy request to page 0x%07h line %0d after the copy finished or was cancelled", destination, line));
      end
      if (host_written[destination][line]) begin
        fail($sformatf("copy of page 0x%07h line %0d issued after a host write to that line", destination, line));
      end
      if (copy_done_lines[destination][line] || copy_issued_lines[destination][line]) begin
        fail($sformatf("copy of page 0x%07h line %0d issued twice", destination, line));
      end
      copy_issued_lines[destination][line] = 1'b1;
      copier_busy[id] = 1'b1;
      copier_destination[id] = destination;
      copier_line[id] = line;
      copier_token[id] = read_memory(source, line);
    endfunction

    function void copy_done(int id);
      int unsigned destination;
      int line;
      destination = copier_destination[id];
      line = copier_line[id];
      copier_busy[id] = 1'b0;
      if (!copy_exists.exists(destination) || !copy_exists[destination]) begin
        return;
      end
      copy_issued_lines[destination][line] = 1'b0;
      copy_done_lines[destination][line] = 1'b1;
      memory[line_key(destination, line)] = copier_token[id];
      copy_lines++;
      check_copy_complete(destination);
    endfunction

    function bit copier_outstanding(int unsigned destination);
      for (int i = 0; i < COPIER_IDS; i++) begin
        if (copier_busy[i] && copier_destination[i] == destination) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // UPDATE PORT

    function void update_accept(bit decrement, int map, int new_map, int unsigned page);
      update_record_t record;
      record.decrement = decrement;
      record.map = map;
      record.new_map = new_map;
      record.page = page;
      record.accept_cycle = cycle;
      record.expect_redirect = (has_pending_page(map) && map_page.exists(map) && map_page[map] == page)
                               || remap_unacked(map, page);
      update_accepted.push_back(record);
      if (updates_in_flight.exists(page)) begin
        updates_in_flight[page]++;
      end
      update_ops++;
    endfunction

    function void infer_deferred(int unsigned page, int count);
      int done;
      done = nominal[page] - count;
      if (done < deferred_low[page] || done > deferred_high[page] + copies_may_be_finished_from(page)) begin
        fail($sformatf("page 0x%07h count %0d: sharing gives %0d less between %0d and %0d finished copies from it",
                       page, count, nominal[page], deferred_low[page], deferred_high[page]));
      end else begin
        deferred_low[page] = done;
      end
    endfunction

    // Returns the update it answered, for the mapping unit
    function bit update_response(int unsigned page, int count, bit [1:0] status, output update_record_t record);
      int before_low;
      int before_high;
      if (update_accepted.size() == 0) begin
        fail($sformatf("update response for page 0x%07h with no update outstanding", page));
        return 1'b0;
      end
      record = update_accepted.pop_front();
      if (updates_in_flight.exists(record.page) && updates_in_flight[record.page] > 0) begin
        updates_in_flight[record.page]--;
      end
      if (record.expect_redirect && page == record.page) begin
        fail($sformatf("update of map %0d applied to page 0x%07h after that map's break to another page was forwarded (pending remap not applied)",
                       record.map, page));
      end
      if (page != record.page) begin
        if (!owned_by(page, record.map)) begin
          if (!adopt(page, record.map, "update response")) begin
            return 1'b0;
          end
        end
      end
      if (get_state(page) != PAGE_USED) begin
        fail($sformatf("update response on page 0x%07h that is not in use (state %0d)", page, get_state(page)));
        return 1'b0;
      end
      page_stamp[page]++;
      before_low = count_low(page);
      before_high = count_high(page);
      if (!record.decrement) begin
        if (status == STATUS_SATURATED) begin
          if (count != MAX_COUNT || before_high < MAX_COUNT) begin
            fail($sformatf("increment of page 0x%07h reports saturation with count %0d, count before was %0d..%0d",
                           page, count, before_low, before_high));
          end
          return 1'b1;
        end
        if (status != STATUS_OK) begin
          fail($sformatf("increment of page 0x%07h reports status %0d count %0d", page, status, count));
        end
        nominal[page]++;
      end else begin
        if (status == STATUS_UNDERFLOW) begin
          if (count != 0 || before_low > 0) begin
            fail($sformatf("decrement of page 0x%07h reports underflow with count %0d, count before was %0d..%0d",
                           page, count, before_low, before_high));
          end
          return 1'b1;
        end
        if (status != (count == 0 ? STATUS_ZERO : STATUS_OK)) begin
          fail($sformatf("decrement of page 0x%07h reports status %0d with count %0d", page, status, count));
        end
        nominal[page]--;
        if (count == 0) begin
          zero_expected[page] = 1'b1;
        end
      end
      infer_deferred(page, count);
      return 1'b1;
    endfunction

    function void release_message(int unsigned page, int count, bit [1:0] status);
      releases++;
      if (count != 0 || status != STATUS_OK) begin
        fail($sformatf("release of page 0x%07h carries count %0d status %0d", page, count, status));
      end
      if (get_state(page) != PAGE_USED) begin
        fail($sformatf("release of page 0x%07h that is not in use (state %0d): a second release, or a page never counted",
                       page, get_state(page)));
        return;
      end
      if (nominal[page] > deferred_high[page] + copies_may_be_finished_from(page) || nominal[page] < deferred_low[page]) begin
        fail($sformatf("release of page 0x%07h whose count cannot be zero: sharing %0d, finished copies from it %0d..%0d",
                       page, nominal[page], deferred_low[page], deferred_high[page]));
      end
      foreach (map_page[map]) begin
        if (map_page[map] == page && (map_state[map] == MAP_LIVE || map_state[map] == MAP_CREATING)) begin
          fail($sformatf("release of page 0x%07h still used by map %0d", page, map));
        end
      end
      if (copy_unfinished_from(page)) begin
        fail($sformatf("release of page 0x%07h while a copy from it is not finished", page));
      end
      if (copy_exists.exists(page) && copy_exists[page]) begin
        if (copier_outstanding(page)) begin
          fail($sformatf("release of page 0x%07h with a copy line to it still outstanding", page));
        end
        if (!copy_complete[page]) begin
          finish_copy(page);
        end
        copy_exists[page] = 1'b0;
      end else if (from_break.exists(page)) begin
        // cancelled before its remap or any copy line was seen
        copies_finished++;
      end
      from_break.delete(page);
      page_state[page] = PAGE_RELEASED;
      zero_expected[page] = 1'b0;
      owner.delete(page);
    endfunction

    // Pages whose count is surely zero once every copy has finished, and not yet released
    function int missing_releases(bit report);
      int missing;
      missing = 0;
      foreach (page_state[page]) begin
        if (page_state[page] == PAGE_USED && !unchecked_release.exists(page)
            && (zero_expected[page] || (nominal[page] - deferred_high[page] <= 0 && !copy_active_from(page)))) begin
          missing++;
          if (report) begin
            fail($sformatf("page 0x%07h reached zero (sharing %0d, finished copies %0d) and got no release message",
                           page, nominal[page], deferred_high[page]));
          end
        end
      end
      return missing;
    endfunction

    function int active_copies();
      int active;
      active = 0;
      foreach (copy_exists[destination]) begin
        if (copy_exists[destination] && !copy_complete[destination]) begin
          active++;
        end
      end
      return active;
    endfunction

    function int copies_into_set(int bank, int set);
      int found;
      found = 0;
      foreach (copy_exists[destination]) begin
        if (copy_exists[destination] && !copy_complete[destination]
            && copy_bank(destination) == bank && copy_set(destination) == set) begin
          found++;
        end
      end
      return found;
    endfunction

    // URGENT EXEMPT WINDOW (release 1.4)
    // The interface defines the window cycle by cycle from registered signals of the core side: a cycle is in the
    // window when the core side's copy of CONTROL[2] is 1 and either the copy sequencer's registered urgent hint (a
    // host write held in E3 in the cycle before, because it would break an active destination) or the free list's
    // tries spent (tries == 4) holds in that cycle. None of them is seen at a port, so the bench judges each from
    // the ports and this model, as a condition that holds whenever the signal may be high: a superset of the
    // window. A line issued in a cycle of the window takes N as 0.
    function bit exempt_window(bit core_bit_maybe, bit hint_maybe, bit tries_spent_maybe);
      return core_bit_maybe && (hint_maybe || tries_spent_maybe);
    endfunction

    // A page that a host write would break while its copy is active: the destination of a copy (or a break's new
    // page whose copy the model has not opened yet) with a count that may be above one. With copying set, only while
    // the copy has a line left to copy (a wrong definition, which leaves out the retirement that ends the wait).
    function bit destination_shared(int unsigned page, bit copying);
      if (!((copy_exists.exists(page) && copy_exists[page]) || from_break.exists(page))) begin
        return 1'b0;
      end
      if (copying && copy_exists.exists(page) && copy_exists[page] && copy_complete[page]) begin
        return 1'b0;
      end
      if (!nominal.exists(page)) begin
        return 1'b0;
      end
      return count_high(page) >= 2 || (updates_in_flight.exists(page) && updates_in_flight[page] > 0);
    endfunction

    // The urgent hint may be high only while a host write that may wait on an active destination is in the block:
    // accepted on the host port and not yet transferred on the forward port, to such a page as named or as
    // redirected by a break of its map. The hint is the wait registered: it rises 5 cycles after the acceptance at
    // the earliest (input register, E1, E2, E3 with the count, then the register) and, as the write leaves E3 at the
    // retirement and needs E4 and the port register after it, falls before the forward transfer.
    function bit destination_wait_possible(bit copying);
      foreach (host_accepted[i]) begin
        if (host_accepted[i].write) begin
          if (destination_shared(host_accepted[i].page, copying)) begin
            return 1'b1;
          end
          if (map_page.exists(host_accepted[i].map) && destination_shared(map_page[host_accepted[i].map], copying)) begin
            return 1'b1;
          end
          foreach (owner[page]) begin
            if (owner[page] == host_accepted[i].map && destination_shared(page, copying)) begin
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    // A copy-table set may hold an entry for a page in use that is the destination of a copy active, or seen to
    // finish within the last 64 cycles (the block retires a copy some cycles after its last line), or a break's new
    // page whose copy is not yet opened
    function bit set_entry_possible(int unsigned page);
      if (page_state[page] != PAGE_USED) begin
        return 1'b0;
      end
      if (copy_exists.exists(page) && copy_exists[page]) begin
        return !copy_complete[page] || !copy_finish_cycle.exists(page) || cycle - copy_finish_cycle[page] < 64;
      end
      return from_break.exists(page);
    endfunction

    // The free list can spend its tries only on heads whose copy-table sets are full, so the tries may be spent
    // only while a page on it falls in a set that may hold four entries
    function bit set_full_possible();
      int entries[int];
      bit pooled;
      pooled = 1'b0;
      foreach (page_state[page]) begin
        if (page_state[page] == PAGE_POOL) begin
          pooled = 1'b1;
        end
      end
      if (!pooled) begin
        return 1'b0;
      end
      foreach (page_state[page]) begin
        if (set_entry_possible(page)) begin
          entries[copy_bank(page) * 64 + copy_set(page)]++;
        end
      end
      foreach (page_state[page]) begin
        if (page_state[page] == PAGE_POOL && entries.exists(copy_bank(page) * 64 + copy_set(page))
            && entries[copy_bank(page) * 64 + copy_set(page)] >= 4) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

  endclass

endpackage
