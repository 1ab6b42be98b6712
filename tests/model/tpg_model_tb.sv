// Reference model unit test
// Run from the repository root: verilator --binary --timing -Irtl rtl/tpg_pkg.sv model/tpg_model_pkg.sv tests/model/tpg_model_tb.sv --top tpg_model_tb
module tpg_model_tb;
  import tpg_model_pkg::*;

  tpg_model model;
  prim_t got[$];
  int errors;
  int stimulus [int];

  // expected primitive fields
  typedef struct {
    int start;
    int wire_id;
    int tot;
    int peak;
    int integral;
    int close;
    int part;
  } expect_t;

  function automatic int slot_of(int local_wire);
    return (local_wire < 30) ? 2 * local_wire : 2 * (local_wire - 30) + 1;
  endfunction

  // set one raw sample by global wire id
  function automatic void put(int gid, int s, int value);
    stimulus[s * 240 + gid] = value;
  endfunction

  // push frames up to the given count from the stimulus
  function automatic void run_to(int frames);
    logic [15:0] lanes [4][60];
    while (model.frame < frames) begin
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 60; w++) begin
          int gid;
          gid = 120 * (p / 2) + 60 * (p % 2) + w;
          lanes[p][slot_of(w)] = stimulus.exists(model.frame * 240 + gid) ? 16'(stimulus[model.frame * 240 + gid]) : 16'd0;
        end
      model.push_frame(lanes);
    end
    model.take_outputs(got);
  endfunction

  function automatic void start_case(string name, int taps = 3);
    $display("case %s (REG_WIRE_TAPS %0d)", name, taps);
    model = new(taps);
    got.delete();
    stimulus.delete();
  endfunction

  function automatic void all_parts(int r, int value);
    for (int p = 0; p < 4; p++)
      model.write_reg(p, r, value);
  endfunction

  function automatic void check(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("  FAIL %s", what);
    end
  endfunction

  // compare got[] with the expected primitives, in any order
  function automatic void check_hits(expect_t want[$]);
    bit used [$];
    check(got.size() == want.size(), $sformatf("%0d primitives, expected %0d", got.size(), want.size()));
    foreach (got[i])
      used.push_back(0);
    foreach (want[j]) begin
      logic [63:0] data;
      bit found;
      data = {16'(want[j].start), 8'(want[j].wire_id), 8'(want[j].tot), 16'(want[j].peak), 16'(want[j].integral)};
      found = 0;
      foreach (got[i])
        if (!found && !used[i] && got[i].data == data && got[i].close == want[j].close && got[i].part == want[j].part) begin
          used[i] = 1;
          found = 1;
        end
      check(found, $sformatf("missing start %0d wire %0d tot %0d peak %0d integral %0d close %0d part %0d",
                             want[j].start, want[j].wire_id, want[j].tot, want[j].peak, want[j].integral,
                             want[j].close, want[j].part));
    end
    foreach (got[i])
      if (!used[i])
        $display("  got %h close %0d part %0d", got[i].data, got[i].close, got[i].part);
  endfunction

  // rounding and saturation, written apart from the model
  function automatic int ref_sat(longint v);
    return int'(v < -32768 ? -32768 : (v > 32767 ? 32767 : v));
  endfunction

  function automatic longint ref_round(longint v, int n);
    return longint'($floor(real'(v) / (2.0 ** n) + 0.5));
  endfunction

  // plain whole-array computation for a fixed configuration
  function automatic void reference_hits(int frames, int taps, int a1, int a2, int c, int g [3][4], int th, int tl,
                                         ref logic [63:0] hits[$]);
    int y [int];
    int z [int];
    int h;
    h = (taps - 1) / 2;
    for (int s = 0; s < frames; s++)
      for (int gid = 0; gid < 240; gid++) begin
        int x;
        longint feedback;
        x = stimulus.exists(s * 240 + gid) ? stimulus[s * 240 + gid] : 0;
        x = ref_sat(longint'(x));
        feedback = longint'(a1) * (s >= 1 ? longint'(y[(s - 1) * 240 + gid]) : 0) + longint'(a2) * (s >= 2 ? longint'(y[(s - 2) * 240 + gid]) : 0);
        y[s * 240 + gid] = ref_sat(longint'(x) + ref_round(feedback, 14));
      end
    for (int s = 0; s < frames; s++)
      for (int gid = 0; gid < 240; gid++) begin
        int previous;
        previous = (gid % 120 == 0) ? 0 : z[s * 240 + gid - 1];
        z[s * 240 + gid] = ref_sat(longint'(y[s * 240 + gid]) + ref_round(longint'(c) * previous, 11));
      end
    for (int gid = 0; gid < 240; gid++) begin
      int tot;
      int peak;
      int integral;
      tot = 0;
      for (int s = 0; s < frames; s++) begin
        longint sum;
        int r;
        int scaled;
        sum = 0;
        for (int t = 0; t <= 3 && t <= s; t++)
          for (int d = -h; d <= h; d++) begin
            int n;
            n = gid % 120 + d;
            if (n >= 0 && n < 120)
              sum += longint'(g[d < 0 ? -d : d][t]) * z[(s - t) * 240 + 120 * (gid / 120) + n];
          end
        r = ref_sat(ref_round(sum, 10));
        scaled = r > 0 ? r / 16 : 0;
        if (tot == 0) begin
          if (r >= th) begin
            tot = 1;
            peak = scaled;
            integral = scaled;
          end
        end else if (r < tl) begin
          hits.push_back({16'(s - tot), 8'(gid), 8'(tot), 16'(peak), 16'(integral)});
          tot = 0;
        end else begin
          tot++;
          peak = scaled > peak ? scaled : peak;
          integral = integral + scaled > 16383 ? 16383 : integral + scaled;
          if (tot == 127) begin
            hits.push_back({16'(s + 1 - tot), 8'(gid), 8'(tot), 16'(peak), 16'(integral)});
            tot = 0;
          end
        end
      end
    end
  endfunction

  initial begin
    errors = 0;

    // output schedule covers every wire once
    for (int taps = 1; taps <= 5; taps += 2) begin
      int seen [60];
      model = new(taps);
      foreach (seen[w])
        seen[w] = 0;
      for (int slot = 0; slot < 60; slot++) begin
        int w;
        int lag;
        model.output_slot(slot, 0, w, lag);
        seen[w]++;
      end
      foreach (seen[w])
        check(seen[w] == 1, $sformatf("taps %0d wire %0d output %0d times", taps, w, seen[w]));
    end
    $display("case output schedule");

    // register read back
    begin
      start_case("registers");
      check(model.read_reg(1, 'h43) == 'h7FFF, "TH reset");
      check(model.read_reg(1, 'h48) == 1024, "G[0][0] reset");
      model.write_reg(1, 'h42, 'h0800);
      check(model.read_reg(1, 'h42) == 'hF800, "C sign extension");
      model.write_reg(1, 'h43, 'hFFFF);
      check(model.read_reg(1, 'h43) == 'h7FFF, "TH width");
      model.write_reg(1, 'h40, 'h8001);
      check(model.read_reg(1, 'h40) == 'h8001, "A1 read back");
      model.write_reg(1, 'h4D, 'h0FFF);
      check(model.read_reg(1, 'h4D) == 'hFFFF, "G[1][1] sign extension");
      model.write_reg(1, 'h51, 'h0123);
      check(model.read_reg(1, 'h51) == 0, "G[2][1] is not a register with three wire taps");
      model.write_reg(1, 'h54, 5);
      check(model.read_reg(1, 'h54) == 0, "G[3][0] is not a register");
      model.write_reg(1, 'h45, 5);
      check(model.read_reg(1, 'h45) == 0, "unused address");
      model.write_reg(1, 'h3B, 'h1234);
      check(model.read_reg(1, 'h3B) == 'h1234, "PED[59]");
      check(model.read_reg(0, 'h3B) == 0, "PED per partition");
      check(model.read_reg(1, 'h7F) == 0, "APPLY idle");
      model.apply();
      check(model.read_reg(3, 'h7F) == 1, "APPLY pending");
      model = new(1);
      model.write_reg(0, 'h4C, 7);
      check(model.read_reg(0, 'h4C) == 0, "G[1][0] with one wire tap");
    end

    // single impulse, identity path
    begin
      expect_t want[$];
      start_case("impulse");
      all_parts('h43, 100);
      all_parts('h44, 50);
      model.apply();
      put(5, 10, 1000);
      put(120 + 60 + 45, 20, 3000);
      put(59, 30, 65535);
      run_to(40);
      want.push_back('{10, 5, 1, 62, 62, 11, 0});
      want.push_back('{20, 225, 1, 187, 187, 21, 3});
      want.push_back('{30, 59, 1, 2047, 2047, 31, 0});
      check_hits(want);
    end

    // pedestal saturation and the reset configuration
    begin
      expect_t want[$];
      start_case("pedestal");
      model.write_reg(2, 10, 1000);
      model.write_reg(2, 'h44, 1);
      model.apply();
      put(120 + 10, 4, 33766);
      put(120 + 11, 4, 33766);
      run_to(12);
      want.push_back('{4, 131, 1, 2047, 2047, 5, 2});
      check_hits(want);
    end

    // rounding ties go up
    begin
      expect_t want[$];
      start_case("rounding");
      model.write_reg(0, 'h48, 512);
      model.write_reg(0, 'h43, 101);
      model.write_reg(0, 'h44, 101);
      model.apply();
      put(7, 3, 201);
      put(8, 3, 199);
      run_to(10);
      want.push_back('{3, 7, 1, 6, 6, 4, 0});
      check_hits(want);
    end

    // coupled recursion spreads along the plane
    begin
      expect_t want[$];
      start_case("coupling");
      all_parts('h42, 1024);
      all_parts('h43, 100);
      all_parts('h44, 100);
      model.apply();
      put(5, 10, 1000);
      put(120 + 58, 20, 1000);
      run_to(40);
      want.push_back('{10, 5, 1, 62, 62, 11, 0});
      want.push_back('{10, 6, 1, 31, 31, 11, 0});
      want.push_back('{10, 7, 1, 15, 15, 11, 0});
      want.push_back('{10, 8, 1, 7, 7, 11, 0});
      want.push_back('{20, 178, 1, 62, 62, 21, 2});
      want.push_back('{20, 179, 1, 31, 31, 21, 2});
      want.push_back('{20, 180, 1, 15, 15, 21, 3});
      want.push_back('{20, 181, 1, 7, 7, 21, 3});
      check_hits(want);
    end

    // time recursion
    begin
      expect_t want[$];
      start_case("time recursion");
      all_parts('h40, 8192);
      all_parts('h43, 100);
      all_parts('h44, 100);
      model.write_reg(1, 'h40, 0);
      model.write_reg(1, 'h41, 8192);
      model.apply();
      put(3, 5, 1000);
      put(70, 5, 1000);
      run_to(20);
      want.push_back('{5, 3, 4, 62, 115, 9, 0});
      want.push_back('{5, 70, 1, 62, 62, 6, 1});
      want.push_back('{7, 70, 1, 31, 31, 8, 1});
      want.push_back('{9, 70, 1, 15, 15, 10, 1});
      want.push_back('{11, 70, 1, 7, 7, 12, 1});
      check_hits(want);
    end

    // hysteresis
    begin
      expect_t want[$];
      automatic int levels [10] = '{0, 600, 1200, 700, 400, 800, 1500, 500, 499, 0};
      start_case("hysteresis");
      all_parts('h43, 1000);
      all_parts('h44, 500);
      model.apply();
      foreach (levels[s])
        put(100, s, levels[s]);
      run_to(20);
      want.push_back('{2, 100, 2, 75, 118, 4, 1});
      want.push_back('{6, 100, 2, 93, 124, 8, 1});
      check_hits(want);
    end

    // forced close and integral saturation
    begin
      expect_t want[$];
      start_case("forced close");
      all_parts('h43, 100);
      all_parts('h44, 50);
      model.apply();
      for (int s = 0; s < 200; s++) begin
        put(40, s, 200);
        put(239, s, 30000);
      end
      for (int s = 0; s < 16; s++)
        put(120, s, 16384);
      run_to(210);
      want.push_back('{0, 40, 127, 12, 1524, 127, 0});
      want.push_back('{127, 40, 73, 12, 876, 200, 0});
      want.push_back('{0, 239, 127, 1875, 16383, 127, 3});
      want.push_back('{127, 239, 73, 1875, 16383, 200, 3});
      want.push_back('{0, 120, 16, 1024, 16383, 16, 2});
      check_hits(want);
    end

    // APPLY between frames
    begin
      expect_t want[$];
      automatic int wires [8] = '{0, 29, 30, 59, 60, 89, 90, 119};
      automatic int lags [8] = '{0, 1, 1, 3, 2, 3, 3, 5};
      start_case("apply");
      for (int s = 0; s < 60; s++)
        foreach (wires[i])
          put(wires[i], s, 1000);
      run_to(10);
      all_parts('h43, 500);
      all_parts('h44, 100);
      run_to(20);
      check(got.size() == 0, "no hit before APPLY");
      check(model.read_reg(0, 'h43) == 500 && model.read_reg(0, 'h7F) == 0, "shadow written, not applied");
      model.apply();
      check(model.read_reg(0, 'h7F) == 1, "APPLY pending before the frame");
      run_to(21);
      check(model.read_reg(0, 'h7F) == 0, "APPLY done at the frame");
      run_to(40);
      model.apply();
      all_parts('h43, 3000);
      all_parts('h44, 2000);
      run_to(50);
      foreach (wires[i])
        want.push_back('{20 - lags[i], wires[i], 20, 62, 1240, 40 - lags[i], wires[i] / 60});
      check_hits(want);
    end

    // coupling applied at each chain boundary, or one frame late
    for (int late = 0; late < 2; late++) begin
      expect_t want[$];
      want.delete();
      start_case((late != 0) ? "coupling applied one frame late" : "coupling applied between chains");
      all_parts('h43, 100);
      all_parts('h44, 100);
      model.apply();
      put(29, 10, 1000);
      put(59, 20, 1000);
      put(89, 30, 1000);
      for (int boundary = 0; boundary < 3; boundary++) begin
        run_to(11 * (boundary + 1) + late);
        all_parts('h42, 1024);
        model.apply();
        run_to(11 * (boundary + 1) + 3);
        all_parts('h42, 0);
        model.apply();
      end
      run_to(45);
      want.push_back('{10, 29, 1, 62, 62, 11, 0});
      want.push_back('{20, 59, 1, 62, 62, 21, 0});
      want.push_back('{30, 89, 1, 62, 62, 31, 1});
      if (late == 0)
        for (int boundary = 0; boundary < 3; boundary++) begin
          want.push_back('{10 * (boundary + 1), 30 * (boundary + 1), 1, 31, 31, 10 * (boundary + 1) + 1, 30 * (boundary + 1) / 60});
          want.push_back('{10 * (boundary + 1), 30 * (boundary + 1) + 1, 1, 15, 15, 10 * (boundary + 1) + 1, 30 * (boundary + 1) / 60});
          want.push_back('{10 * (boundary + 1), 30 * (boundary + 1) + 2, 1, 7, 7, 10 * (boundary + 1) + 1, 30 * (boundary + 1) / 60});
        end
      check_hits(want);
    end

    // wire and time taps
    for (int taps = 1; taps <= 5; taps += 2) begin
      expect_t want[$];
      int h;
      h = (taps - 1) / 2;
      want.delete();
      start_case("regularizer", taps);
      all_parts('h43, 200);
      all_parts('h44, 200);
      all_parts('h49, 512);
      all_parts('h4C, 512);
      all_parts('h50, 256);
      model.apply();
      put(10, 5, 1000);
      put(120 + 59, 20, 1000);
      put(0, 30, 1000);
      put(119, 38, 1000);
      run_to(50);
      want.push_back('{5, 10, 2, 62, 93, 7, 0});
      want.push_back('{38, 119, 2, 62, 93, 40, 1});
      want.push_back('{20, 179, 2, 62, 93, 22, 2});
      want.push_back('{30, 0, 2, 62, 93, 32, 0});
      if (h >= 1) begin
        want.push_back('{5, 9, 1, 31, 31, 6, 0});
        want.push_back('{5, 11, 1, 31, 31, 6, 0});
        want.push_back('{20, 178, 1, 31, 31, 21, 2});
        want.push_back('{20, 180, 1, 31, 31, 21, 3});
        want.push_back('{30, 1, 1, 31, 31, 31, 0});
        want.push_back('{38, 118, 1, 31, 31, 39, 1});
      end
      if (h >= 2) begin
        want.push_back('{5, 8, 1, 15, 15, 6, 0});
        want.push_back('{5, 12, 1, 15, 15, 6, 0});
        want.push_back('{20, 177, 1, 15, 15, 21, 2});
        want.push_back('{20, 181, 1, 15, 15, 21, 3});
        want.push_back('{30, 2, 1, 15, 15, 31, 0});
        want.push_back('{38, 117, 1, 15, 15, 39, 1});
      end
      check_hits(want);
    end

    // random stimulus against the whole-array computation
    for (int taps = 1; taps <= 5; taps += 2) begin
      logic [63:0] want[$];
      logic [63:0] have[$];
      int g [3][4];
      int frames;
      int released;
      want.delete();
      have.delete();
      start_case("random against plain arrays", taps);
      frames = 200;
      void'($urandom(taps));
      for (int s = 0; s < frames; s++)
        for (int gid = 0; gid < 240; gid++)
          put(gid, s, ($urandom_range(0, 9) == 0) ? $urandom_range(0, 65535) : $urandom_range(0, 3000));
      g = '{'{700, 200, -100, 50}, '{150, 40, 0, -20}, '{-60, 10, 5, 0}};
      all_parts('h40, 9000);
      all_parts('h41, -3000);
      all_parts('h42, -700);
      all_parts('h43, 900);
      all_parts('h44, 300);
      for (int d = 0; d < 3; d++)
        for (int t = 0; t < 4; t++)
          all_parts('h48 + 4 * d + t, g[d][t]);
      model.apply();
      run_to(frames);
      released = model.released_close(frames);
      check(released == frames - 6, "released close sample");
      foreach (got[i]) begin
        check(16'(got[i].close) == got[i].data[63:48] + 16'(got[i].data[39:32]), "close = start + tot");
        if (got[i].close <= released)
          have.push_back(got[i].data);
      end
      for (int d = (taps - 1) / 2 + 1; d < 3; d++)
        g[d] = '{0, 0, 0, 0};
      reference_hits(frames, taps, 9000, -3000, -700, g, 900, 300, want);
      want = want.find(x) with (int'(x[63:48]) + int'(x[39:32]) <= released);
      have.sort();
      want.sort();
      check(have.size() == want.size(), $sformatf("%0d primitives, reference %0d", have.size(), want.size()));
      foreach (want[i])
        if (i < have.size() && have[i] != want[i]) begin
          check(0, $sformatf("primitive %h, reference %h", have[i], want[i]));
          break;
        end
      $display("  %0d primitives compared", want.size());
    end

    if (errors == 0)
      $display("PASS tpg_model_tb");
    else
      $error("FAIL tpg_model_tb: %0d errors", errors);
    $finish;
  end

endmodule
