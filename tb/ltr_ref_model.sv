`timescale 1ns / 1ps

package ltr_ref_model;

  int error_count = 0;
  int error_limit = 20;

  function automatic void bench_fail(string message);
    error_count++;
    $display("BENCH FAIL %0t: %s", $time, message);
  endfunction

  typedef struct packed {
    logic [3:0][19:0] tag;
    logic [3:0][1:0]  owner;
    logic [3:0][1:0]  state;
    logic [1:0]       victim;
    logic [1:0][1:0]  damage;
  } set_state_t;

  typedef struct {
    set_state_t  set_state;
    longint      accept_cycle;
    logic [27:0] region;
  } set_version_t;

  // one directory per mask epoch, so tasks looked up before a reset or mask change keep their view
  class ltr_directory;
    set_version_t history [8][256][$];

    function new();
      set_version_t empty;
      empty.set_state = '0;
      empty.accept_cycle = -1;
      empty.region = '0;
      foreach (history[s, x])
        history[s][x].push_back(empty);
    endfunction

    function set_state_t latest(int slice, int index);
      return history[slice][index][$].set_state;
    endfunction
  endclass

  typedef struct {
    int           port;
    longint       order_number;
    logic [111:0] task_bits;
    longint       accept_cycle;
    logic [27:0]  mask [5];
    ltr_directory directory;
    bit           two_epochs;
    logic [27:0]  other_mask [5];
    ltr_directory other_directory;
  } task_record_t;

  typedef struct {
    int lookup_engine;
    int corrected;
    int uncorrectable;
  } lookup_t;

  class ltr_model;

    int unsigned order_window = 48;

    logic [27:0] staged_mask [5];
    logic [27:0] active_mask [5];
    ltr_directory directory;

    // mask change window: tasks accepted inside it may use either epoch
    bit           commit_open;
    logic [27:0]  old_mask [5];
    ltr_directory old_directory;

    task_record_t outstanding [longint];
    task_record_t discarded [longint];
    longint       port_sequence [8];
    longint       last_delivered [8][32];

    // registers
    logic [8:0]  threshold [8][4];
    logic [17:0] inject [8];
    int          dir_corrected_low [8];
    int          dir_corrected_high [8];
    int          dir_uncorrectable_low [8];
    int          dir_uncorrectable_high [8];
    int          queue_corrected [8];
    int          queue_uncorrectable [8];
    int          update_dropped [8];
    longint      drop_cycles [8][$];
    longint      read_sent_cycle;
    int          credit_overflow [8];
    int          occupancy_expected [8][4];
    bit          status_stable;

    // statistics
    longint tasks_accepted;
    longint tasks_delivered;
    longint updates_accepted;
    longint updates_dropped;
    longint hits_delivered;

    function new();
      reset_core();
    endfunction

    function void reset_core();
      for (int k = 0; k < 5; k++) begin
        staged_mask[k] = 28'd1 << k;
        active_mask[k] = 28'd1 << k;
      end
      directory = new();
      commit_open = 0;
      foreach (outstanding[id])
        discarded[id] = outstanding[id];
      outstanding.delete();
      foreach (last_delivered[p, e])
        last_delivered[p][e] = -1;
      for (int s = 0; s < 8; s++) begin
        for (int j = 0; j < 4; j++) begin
          threshold[s][j] = 9'd256;
          occupancy_expected[s][j] = -1;
        end
        inject[s] = '0;
        clear_counters(s);
      end
      status_stable = 1;
    endfunction

    function void clear_discarded();
      discarded.delete();
    endfunction

    function void clear_counters(int s);
      dir_corrected_low[s] = 0;
      dir_corrected_high[s] = 0;
      dir_uncorrectable_low[s] = 0;
      dir_uncorrectable_high[s] = 0;
      queue_corrected[s] = 0;
      queue_uncorrectable[s] = 0;
      update_dropped[s] = 0;
      drop_cycles[s].delete();
      credit_overflow[s] = 0;
    endfunction

    // hash and directory

    static function logic [4:0] hash_with(logic [27:0] region, logic [27:0] mask [5]);
      logic [4:0] bits;
      for (int k = 0; k < 5; k++)
        bits[k] = ^(region & mask[k]);
      return bits;
    endfunction

    function logic [4:0] hash(logic [27:0] region);
      return hash_with(region, active_mask);
    endfunction

    static function int set_index(logic [27:0] region);
      return int'(region[7:0] ^ region[15:8]);
    endfunction

    static function lookup_t lookup_set(set_state_t set_state, logic [27:0] region, int slice, int home);
      lookup_t result;
      result.lookup_engine = 4 * slice + home;
      result.corrected = 0;
      result.uncorrectable = 0;
      for (int w = 0; w < 2; w++) begin
        if (set_state.damage[w] == 2'd1)
          result.corrected++;
        if (set_state.damage[w] == 2'd2)
          result.uncorrectable++;
      end
      for (int way = 0; way < 4; way++) begin
        if (set_state.damage[way / 2] == 2'd2)
          continue;
        if (set_state.state[way] == 2'b01 && set_state.tag[way] == region[27:8]) begin
          result.lookup_engine = 4 * slice + set_state.owner[way];
          break;
        end
      end
      return result;
    endfunction

    // the engine a task would reach with the directory as it stands after every accepted update
    function int engine_now(logic [27:0] region);
      logic [4:0] bits = hash(region);
      int slice = bits[2:0];
      lookup_t result = lookup_set(directory.latest(slice, set_index(region)), region, slice, bits[4:3]);
      return result.lookup_engine;
    endfunction

    function bit present_now(logic [27:0] region);
      logic [4:0] bits = hash(region);
      set_state_t set_state = directory.latest(bits[2:0], set_index(region));
      for (int way = 0; way < 4; way++)
        if (set_state.state[way] == 2'b01 && set_state.tag[way] == region[27:8])
          return 1;
      return 0;
    endfunction

    function bit set_full_now(logic [27:0] region);
      logic [4:0] bits = hash(region);
      set_state_t set_state = directory.latest(bits[2:0], set_index(region));
      for (int way = 0; way < 4; way++)
        if (set_state.state[way] != 2'b01)
          return 0;
      return 1;
    endfunction

    // migration updates, applied in the order accepted

    function void update_accepted(logic [63:0] update, longint cycle);
      logic [27:0] region = update[27:0];
      logic [4:0]  engine = update[32:28];
      bit          remove = update[33];
      logic [4:0]  bits = hash(region);
      int          slice = bits[2:0];
      int          index = set_index(region);
      set_state_t  set_state;
      set_version_t version;
      bit          done;

      updates_accepted++;
      if (engine[4:2] != slice[2:0]) begin
        update_dropped[slice]++;
        drop_cycles[slice].push_back(cycle);
        updates_dropped++;
        return;
      end

      set_state = directory.latest(slice, index);
      for (int w = 0; w < 2; w++) begin
        if (set_state.damage[w] == 2'd1) begin
          dir_corrected_low[slice]++;
          dir_corrected_high[slice]++;
        end
        if (set_state.damage[w] == 2'd2) begin
          dir_uncorrectable_low[slice]++;
          dir_uncorrectable_high[slice]++;
          set_state.state[2 * w] = 2'b00;
          set_state.state[2 * w + 1] = 2'b00;
          if (w == 0)
            set_state.victim = 2'd0;
        end
      end

      done = 0;
      for (int way = 0; way < 4 && !done; way++) begin
        if (set_state.state[way] == 2'b01 && set_state.tag[way] == region[27:8]) begin
          if (remove)
            set_state.state[way] = 2'b00;
          else
            set_state.owner[way] = engine[1:0];
          done = 1;
        end
      end
      if (!done && !remove) begin
        for (int way = 0; way < 4 && !done; way++) begin
          if (set_state.state[way] != 2'b01) begin
            set_state.tag[way] = region[27:8];
            set_state.owner[way] = engine[1:0];
            set_state.state[way] = 2'b01;
            done = 1;
          end
        end
        if (!done) begin
          set_state.tag[set_state.victim] = region[27:8];
          set_state.owner[set_state.victim] = engine[1:0];
          set_state.state[set_state.victim] = 2'b01;
          set_state.victim = set_state.victim + 2'd1;
        end
      end

      // the write clears old damage, and a pending injection damages it again
      set_state.damage = '0;
      if (inject[slice][17:16] != 2'd0 && inject[slice][3:0] < 4'd2) begin
        if (inject[slice][17:16] == 2'd1)
          set_state.damage[inject[slice][0]] = 2'd1;
        else if (inject[slice][9:4] != inject[slice][15:10])
          set_state.damage[inject[slice][0]] = 2'd2;
        inject[slice][17:16] = 2'd0;
      end

      version.set_state = set_state;
      version.accept_cycle = cycle;
      version.region = region;
      directory.history[slice][index].push_back(version);
    endfunction

    // tasks

    function void task_accepted(int port, logic [111:0] task_bits, longint cycle);
      task_record_t record;
      longint id = longint'(task_bits[111:80]);
      if (outstanding.exists(id))
        bench_fail($sformatf("task id %0h accepted twice", id));
      record.port = port;
      record.order_number = port_sequence[port]++;
      record.task_bits = task_bits;
      record.accept_cycle = cycle;
      record.mask = active_mask;
      record.directory = directory;
      record.two_epochs = commit_open;
      record.other_mask = old_mask;
      record.other_directory = old_directory;
      outstanding[id] = record;
      tasks_accepted++;
    endfunction

    function void allowed_engines(task_record_t record, longint cycle, logic [27:0] mask [5],
                                  ltr_directory epoch, inout logic [31:0] engines,
                                  inout int corrected_low, inout int corrected_high,
                                  inout int uncorrectable_low, inout int uncorrectable_high,
                                  input int delivered_engine);
      logic [27:0]  region = record.task_bits[39:12];
      logic [4:0]   bits = hash_with(region, mask);
      int           slice = bits[2:0];
      int           index = set_index(region);
      int           first = 0;
      int           last = 0;
      lookup_t      result;
      int           size = epoch.history[slice][index].size();

      for (int v = 1; v < size; v++) begin
        set_version_t version = epoch.history[slice][index][v];
        if (version.accept_cycle <= cycle)
          last = v;
        if (version.region == region && version.accept_cycle + order_window <= record.accept_cycle)
          first = v;
      end
      for (int v = first; v <= last; v++) begin
        result = lookup_set(epoch.history[slice][index][v].set_state, region, slice, bits[4:3]);
        engines[result.lookup_engine] = 1'b1;
        if (result.lookup_engine == delivered_engine) begin
          corrected_low = (corrected_low < 0 || result.corrected < corrected_low) ? result.corrected : corrected_low;
          corrected_high = result.corrected > corrected_high ? result.corrected : corrected_high;
          uncorrectable_low = (uncorrectable_low < 0 || result.uncorrectable < uncorrectable_low) ?
                              result.uncorrectable : uncorrectable_low;
          uncorrectable_high = result.uncorrectable > uncorrectable_high ? result.uncorrectable : uncorrectable_high;
        end
      end
    endfunction

    function string task_delivered(int engine, logic [111:0] task_bits, longint cycle, output bit was_hit,
                                   output longint latency);
      longint       id = longint'(task_bits[111:80]);
      task_record_t record;
      logic [31:0]  engines = '0;
      int           corrected_low = -1;
      int           corrected_high = 0;
      int           uncorrectable_low = -1;
      int           uncorrectable_high = 0;
      logic [4:0]   bits;
      int           slice;

      was_hit = 0;
      latency = 0;
      if (!outstanding.exists(id))
        return $sformatf("engine %0d got unknown task %h", engine, task_bits);
      record = outstanding[id];
      latency = cycle - record.accept_cycle;
      if (record.task_bits !== task_bits)
        return $sformatf("engine %0d task %0h corrupted: sent %h got %h", engine, id, record.task_bits, task_bits);

      allowed_engines(record, cycle, record.mask, record.directory, engines, corrected_low, corrected_high,
                      uncorrectable_low, uncorrectable_high, engine);
      if (record.two_epochs)
        allowed_engines(record, cycle, record.other_mask, record.other_directory, engines, corrected_low,
                        corrected_high, uncorrectable_low, uncorrectable_high, engine);
      if (!engines[engine])
        return $sformatf("task %0h region %h from port %0d went to engine %0d, allowed %b", id,
                         task_bits[39:12], record.port, engine, engines);

      if (record.order_number <= last_delivered[record.port][engine])
        return $sformatf("task %0h from port %0d overtook an earlier task to engine %0d", id, record.port, engine);
      last_delivered[record.port][engine] = record.order_number;

      bits = hash_with(task_bits[39:12], record.mask);
      slice = engine / 4;
      if (corrected_low < 0)
        corrected_low = 0;
      if (uncorrectable_low < 0)
        uncorrectable_low = 0;
      dir_corrected_low[slice] += corrected_low;
      dir_corrected_high[slice] += corrected_high;
      dir_uncorrectable_low[slice] += uncorrectable_low;
      dir_uncorrectable_high[slice] += uncorrectable_high;
      was_hit = (engine != 4 * slice + bits[4:3]);
      if (was_hit)
        hits_delivered++;

      outstanding.delete(id);
      tasks_delivered++;
      return "";
    endfunction

    function bit was_discarded(logic [111:0] task_bits);
      return discarded.exists(longint'(task_bits[111:80]));
    endfunction

    function int outstanding_count();
      return outstanding.num();
    endfunction

    function string outstanding_summary();
      string text = "";
      int shown = 0;
      foreach (outstanding[id]) begin
        if (shown < 4)
          text = {text, $sformatf(" %0h(port %0d region %h accepted %0d)", id, outstanding[id].port,
                                  outstanding[id].task_bits[39:12], outstanding[id].accept_cycle)};
        shown++;
      end
      return text;
    endfunction

    // remove a task that the router may drop (uncorrectable queue record), if its engine can be the one
    function bit forget_dropped(int engine, longint cycle);
      foreach (outstanding[id]) begin
        logic [31:0] engines = '0;
        int cl = -1;
        int ch = 0;
        int ul = -1;
        int uh = 0;
        allowed_engines(outstanding[id], cycle, outstanding[id].mask, outstanding[id].directory, engines,
                        cl, ch, ul, uh, engine);
        if (engines[engine]) begin
          outstanding.delete(id);
          return 1;
        end
      end
      return 0;
    endfunction

    // mask change

    function void open_commit();
      old_mask = active_mask;
      old_directory = directory;
      active_mask = staged_mask;
      directory = new();
      commit_open = 1;
    endfunction

    function void close_commit();
      commit_open = 0;
    endfunction

    // register map

    function bit [1:0] register_status(logic [15:0] address);
      int unit = address[15:8];
      int offset = address[7:0];
      if (unit == 0)
        return (offset <= 8'h0C) ? 2'd0 : 2'd3;
      if (unit <= 8)
        return (offset <= 8'h0F) ? 2'd0 : 2'd3;
      return 2'd3;
    endfunction

    function void register_write(logic [15:0] address, logic [31:0] data);
      int unit = address[15:8];
      int offset = address[7:0];
      int s = unit - 1;
      if (register_status(address) != 2'd0)
        return;
      if (unit == 0) begin
        if (offset >= 1 && offset <= 5)
          staged_mask[offset - 1] = data[27:0];
        return;
      end
      case (offset)
        0, 1, 2, 3: begin
          if (data == 32'd0)
            threshold[s][offset] = 9'd1;
          else if (data > 32'd256)
            threshold[s][offset] = 9'd256;
          else
            threshold[s][offset] = data[8:0];
        end
        4: begin
          dir_corrected_low[s] = 0;
          dir_corrected_high[s] = 0;
        end
        5: begin
          dir_uncorrectable_low[s] = 0;
          dir_uncorrectable_high[s] = 0;
        end
        6: queue_corrected[s] = 0;
        7: queue_uncorrectable[s] = 0;
        8: begin
          update_dropped[s] = 0;
          drop_cycles[s].delete();
        end
        9: credit_overflow[s] = 0;
        10: inject[s] = data[17:0];
        default: ;
      endcase
    endfunction

    static function int saturate(int count);
      return count > 16'hFFFF ? 16'hFFFF : count;
    endfunction

    function string check_counter(string name, int s, logic [31:0] data, int low, int high);
      if (data < saturate(low) || data > saturate(high))
        return $sformatf("slice %0d %s read %0d, expected %0d to %0d", s, name, data, saturate(low), saturate(high));
      return "";
    endfunction

    function string register_read_check(logic [15:0] address, logic [31:0] data);
      int unit = address[15:8];
      int offset = address[7:0];
      int s = unit - 1;
      logic [31:0] expected;
      if (unit == 0) begin
        case (offset)
          0: expected = 32'h4C545201;
          1, 2, 3, 4, 5: expected = {4'd0, staged_mask[offset - 1]};
          6: return "";
          7: begin
            if (!status_stable)
              return "";
            expected = 32'd1;
          end
          8, 9, 10, 11, 12: expected = {4'd0, active_mask[offset - 8]};
          default: return "";
        endcase
        if (data !== expected)
          return $sformatf("register %h read %h, expected %h", address, data, expected);
        return "";
      end
      case (offset)
        0, 1, 2, 3: expected = {23'd0, threshold[s][offset]};
        4: return check_counter("DIR_CORRECTED", s, data, dir_corrected_low[s], dir_corrected_high[s]);
        5: return check_counter("DIR_UNCORRECTABLE", s, data, dir_uncorrectable_low[s], dir_uncorrectable_high[s]);
        6: return check_counter("QUEUE_CORRECTED", s, data, queue_corrected[s], queue_corrected[s]);
        7: return check_counter("QUEUE_UNCORRECTABLE", s, data, queue_uncorrectable[s], queue_uncorrectable[s]);
        8: return check_counter("UPDATE_DROPPED", s, data, update_dropped[s] - recent_drops(s), update_dropped[s]);
        9: return check_counter("CREDIT_OVERFLOW", s, data, credit_overflow[s], credit_overflow[s]);
        10: begin
          if (inject[s][17:16] != 2'd0 && inject[s][3:0] >= 4'd2) begin
            if (data[15:0] !== inject[s][15:0] || data[31:18] !== 14'd0)
              return $sformatf("slice %0d INJECT read %h, expected %h", s, data, inject[s]);
            return "";
          end
          expected = {14'd0, inject[s]};
        end
        11: begin
          if (!status_stable)
            return "";
          expected = 32'd0;
        end
        12, 13, 14, 15: begin
          if (occupancy_expected[s][offset - 12] < 0)
            return data > 32'd258 ? $sformatf("slice %0d OCCUPANCY%0d read %0d", s, offset - 12, data) : "";
          expected = occupancy_expected[s][offset - 12];
        end
        default: return "";
      endcase
      if (data !== expected)
        return $sformatf("register %h read %h, expected %h", address, data, expected);
      return "";
    endfunction

    // a drop accepted within the ordering bound of the read may or may not be counted yet
    function int recent_drops(int s);
      int count = 0;
      foreach (drop_cycles[s][k])
        if (drop_cycles[s][k] > read_sent_cycle - 48)
          count++;
      return count;
    endfunction

    // a queue injection is used by the next record written into that queue's memory pair
    function void queue_inject_used(int s);
      if (inject[s][3:0] >= 4'd2)
        inject[s][17:16] = 2'd0;
    endfunction

  endclass

endpackage
