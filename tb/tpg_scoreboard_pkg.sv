// Almonte-TPG primitive scoreboard
package tpg_scoreboard_pkg;
  import tpg_model_pkg::*;

  // primitives of one close sample and one partition, in order
  class prim_list;
    logic [63:0] items[$];
  endclass

  class tpg_scoreboard;
    string name;
    prim_list expected[longint];
    prim_list observed[longint];
    int expected_count;
    int observed_count;
    int max_expected_close;
    int last_close;
    int errors;
    int missing_in[4];

    // latency rule, judged once the segment's drops are known
    int latency_bound;
    int latency_checked;
    int latency_max;
    int latency_late;
    int latency_gap;
    int latency_run_max;
    string latency_first_gap;

    function new(string name);
      this.name = name;
      max_expected_close = -1;
      latency_bound = 480;
      latency_max = -1;
    endfunction

    static function longint key(int close, int part);
      return longint'(close) * 4 + longint'(part);
    endfunction

    static function string describe(logic [63:0] data);
      return $sformatf("start %0d wire %0d tot %0d peak %0d integral %0d (%h)",
                       data[63:48], data[47:40], data[39:32], data[31:16], data[15:0], data);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 30)
        $display("ERROR %s: %s", name, text);
    endfunction

    // take over what the model has released
    function void collect(tpg_model model);
      while (model.out.size() != 0) begin
        prim_t p;
        longint k;
        p = model.out.pop_front();
        k = key(p.close, p.part);
        if (!expected.exists(k))
          expected[k] = new;
        expected[k].items.push_back(p.data);
        expected_count++;
        if (p.close > max_expected_close)
          max_expected_close = p.close;
      end
    endfunction

    // check one primitive from the east port as it leaves; strobe is the segment's last strobe at the pins, armed
    // says that prim_ready has been 1 since the segment began, and run_from is the first strobe at or after the
    // start of the port's current run of transfers, which has lasted run_cycles cycles
    function void observe(logic [63:0] data, int strobe, bit armed, int run_from, int run_cycles);
      int close16;
      int diff;
      int close;
      int part;
      longint k;

      // check the format
      if (data[47:40] > 8'd239)
        error($sformatf("wire id out of range: %s", describe(data)));
      if (data[39:32] == 8'd0 || data[39:32] > 8'd127)
        error($sformatf("tot out of range: %s", describe(data)));
      if (data[31:27] != 5'd0 || data[15:14] != 2'd0)
        error($sformatf("peak or integral wider than its field: %s", describe(data)));

      // unwrap the close sample against the last one seen
      close16 = int'(data[63:48]) + int'(data[39:32]);
      diff = (close16 - last_close) & 16'hFFFF;
      if (diff >= 32768)
        diff -= 65536;
      close = last_close + diff;
      if (observed_count != 0 && close < last_close)
        error($sformatf("close sample %0d after %0d: %s", close, last_close, describe(data)));
      if (close > last_close || observed_count == 0)
        last_close = close;

      // Count strobes from the frame start of the close sample to the port. A primitive after its deadline must
      // leave in a run of transfers that began at or before the deadline's strobe.
      if (armed) begin
        int latency = strobe - 60 * close;
        int deadline = 60 * close + latency_bound;
        latency_checked++;
        if (latency > latency_max)
          latency_max = latency;
        if (run_cycles > latency_run_max)
          latency_run_max = run_cycles;
        if (latency > latency_bound) begin
          latency_late++;
          if (deadline < run_from) begin
            if (latency_gap == 0)
              latency_first_gap = {$sformatf("close %0d left %0d strobes after its frame start, ", close, latency),
                                   $sformatf("the port idle after strobe %0d (its deadline) and before strobe %0d: ",
                                             deadline, run_from), describe(data)};
            latency_gap++;
          end
        end
      end

      part = int'(data[47:40]) / 60;
      k = key(close, part);
      if (!observed.exists(k))
        observed[k] = new;
      observed[k].items.push_back(data);
      observed_count++;
    endfunction

    // compare; closes up to horizon must be complete unless drops are allowed
    function int finish(int horizon, bit allow_drops, output int missing);
      longint keys[$];
      longint k;
      missing = 0;
      missing_in = '{default: 0};

      // gather every key seen on either side
      if (expected.first(k))
        do keys.push_back(k); while (expected.next(k));
      if (observed.first(k))
        do if (!expected.exists(k)) keys.push_back(k); while (observed.next(k));

      foreach (keys[i]) begin
        logic [63:0] want[$];
        logic [63:0] got[$];
        int close;
        int part;
        int j;
        k = keys[i];
        close = int'(k >>> 2);
        part = int'(k & 3);
        if (expected.exists(k))
          want = expected[k].items;
        if (observed.exists(k))
          got = observed[k].items;

        // the port's list must follow the model's list in order
        j = 0;
        foreach (got[g]) begin
          while (j < want.size() && want[j] != got[g])
            j++;
          if (j == want.size()) begin
            error($sformatf("close %0d partition %0d: unexpected or out of order %s",
                            close, part, describe(got[g])));
            if (g < want.size())
              error($sformatf("close %0d partition %0d: model has %s at position %0d",
                              close, part, describe(want[g]), g));
            break;
          end
          j++;
        end

        // completeness
        if (want.size() > got.size()) begin
          missing += want.size() - got.size();
          missing_in[part] += want.size() - got.size();
          if (!allow_drops && close <= horizon)
            foreach (want[w])
              if (w >= got.size() || want[w] != got[w]) begin
                error($sformatf("close %0d partition %0d: %0d of %0d left the port, first missing %s",
                                close, part, got.size(), want.size(), describe(want[w])));
                break;
              end
        end
      end
      return errors;
    endfunction

    // the latency rule, for a segment in which nothing was dropped
    function int judge_latency();
      if (latency_gap != 0)
        error($sformatf("%0d of %0d primitives left later than %0d strobes after a gap at the port, first at %s",
                        latency_gap, latency_checked, latency_bound, latency_first_gap));
      return (latency_gap != 0) ? 1 : 0;
    endfunction

    // expected primitives per close sample, for the fill checks
    function int expected_at(int close);
      int n = 0;
      for (int p = 0; p < 4; p++)
        if (expected.exists(key(close, p)))
          n += expected[key(close, p)].items.size();
      return n;
    endfunction

    // close samples the model produced, in order
    function void closes(ref int list[$]);
      longint k;
      list.delete();
      if (expected.first(k))
        do
          if (list.size() == 0 || list[list.size() - 1] != int'(k >>> 2))
            list.push_back(int'(k >>> 2));
        while (expected.next(k));
    endfunction

    function int observed_at(int close);
      int n = 0;
      for (int p = 0; p < 4; p++)
        if (observed.exists(key(close, p)))
          n += observed[key(close, p)].items.size();
      return n;
    endfunction
  endclass
endpackage
