// Almonte-TPG reference model
package tpg_model_pkg;
  import tpg_pkg::*;

  // primitive as it leaves the east port
  typedef struct {
    logic [63:0] data;
    int close;  // close sample, unwrapped
    int part;
  } prim_t;

  // partition register set
  typedef struct {
    int a1;
    int a2;
    int c;
    int th;
    int tl;
    int g [3][4];
  } coeff_t;

  class tpg_model;

    int h;
    int frame;  // frames pushed since reset

    // registers, per partition
    int ped [4][60];
    coeff_t shadow [4];
    coeff_t active [4];
    bit apply_pending [4];

    // per plane and wire, indexed by sample modulo HISTORY
    localparam int HISTORY = 16;
    int y_hist [2][120][HISTORY];
    int z_hist [2][120][HISTORY];

    // open hit, per plane and wire
    int hit_tot [2][120];
    int hit_peak [2][120];
    int hit_integral [2][120];

    // Every stage runs in the push of the frame in which the partition does that work, so the set in force at
    // that push is the one the hardware uses.
    // Primitives leave in the order of the frame that emits them, then partition 0 to 3, then output slot 0 to 59
    // of that partition's frame. This is the order of each partition's hit queue.
    prim_t out[$];

    function new(int reg_wire_taps = tpg_pkg::REG_WIRE_TAPS);
      h = (reg_wire_taps - 1) / 2;
      reset();
    endfunction

    // arithmetic helpers
    static function int sat16(longint v);
      if (v > 32767)
        return 32767;
      if (v < -32768)
        return -32768;
      return int'(v);
    endfunction

    static function longint rnd(longint v, int n);
      return (v + (longint'(1) << (n - 1))) >>> n;
    endfunction

    static function int sign_extend(int value, int bits);
      int field;
      field = value & ((1 << bits) - 1);
      if (field >= (1 << (bits - 1)))
        field -= (1 << bits);
      return field;
    endfunction

    // reset values
    function void reset();
      coeff_t initial_set;
      initial_set.a1 = 0;
      initial_set.a2 = 0;
      initial_set.c = 0;
      initial_set.th = int'(TH_RESET);
      initial_set.tl = 0;
      foreach (initial_set.g[d, t])
        initial_set.g[d][t] = 0;
      initial_set.g[0][0] = int'(G_CENTRE_RESET);

      for (int p = 0; p < 4; p++) begin
        shadow[p] = initial_set;
        active[p] = initial_set;
        apply_pending[p] = 0;
        for (int w = 0; w < WIRES; w++)
          ped[p][w] = 0;
      end

      foreach (y_hist[plane, w, i]) begin
        y_hist[plane][w][i] = 0;
        z_hist[plane][w][i] = 0;
      end
      foreach (hit_tot[plane, w]) begin
        hit_tot[plane][w] = 0;
        hit_peak[plane][w] = 0;
        hit_integral[plane][w] = 0;
      end

      frame = 0;
      out.delete();
    endfunction

    // register decode
    function bit is_ped(int r);
      return r >= 0 && r <= int'(REG_PED_LAST);
    endfunction

    function bit is_g(int r);
      return r >= int'(REG_G_BASE) && r < int'(REG_G_BASE) + 4 * (h + 1);
    endfunction

    // configuration bus write
    function void write_reg(int part, int r, int value);
      int index;
      index = r - int'(REG_G_BASE);
      if (is_ped(r))
        ped[part][r] = value & 'hFFFF;
      else if (is_g(r))
        shadow[part].g[index / 4][index % 4] = sign_extend(value, 12);
      else if (r == int'(REG_A1))
        shadow[part].a1 = sign_extend(value, 16);
      else if (r == int'(REG_A2))
        shadow[part].a2 = sign_extend(value, 16);
      else if (r == int'(REG_C))
        shadow[part].c = sign_extend(value, 12);
      else if (r == int'(REG_TH))
        shadow[part].th = value & 'h7FFF;
      else if (r == int'(REG_TL))
        shadow[part].tl = value & 'h7FFF;
      else if (r == int'(REG_APPLY) && (value & 1) != 0)
        apply_pending[part] = 1;
    endfunction

    // configuration bus read, as the 16 bits of cfg_rdata
    // The hit queue is not modelled, so HITDROP reads 0.
    function int read_reg(int part, int r);
      int index;
      index = r - int'(REG_G_BASE);
      if (is_ped(r))
        return ped[part][r];
      if (is_g(r))
        return shadow[part].g[index / 4][index % 4] & 'hFFFF;
      if (r == int'(REG_A1))
        return shadow[part].a1 & 'hFFFF;
      if (r == int'(REG_A2))
        return shadow[part].a2 & 'hFFFF;
      if (r == int'(REG_C))
        return shadow[part].c & 'hFFFF;
      if (r == int'(REG_TH))
        return shadow[part].th;
      if (r == int'(REG_TL))
        return shadow[part].tl;
      if (r == int'(REG_APPLY))
        return int'(apply_pending[part]);
      return 0;
    endfunction

    // CTRL APPLY to every partition
    function void apply();
      for (int p = 0; p < 4; p++)
        apply_pending[p] = 1;
    endfunction

    // history access, zero before sample 0 and outside the plane
    function int y_at(int plane, int w, int s);
      if (s < 0)
        return 0;
      return y_hist[plane][w][s % HISTORY];
    endfunction

    function int z_at(int plane, int w, int s);
      if (s < 0 || w < 0 || w > 119)
        return 0;
      return z_hist[plane][w][s % HISTORY];
    endfunction

    // output slot schedule
    function void output_slot(int slot, int upper, output int w, output int lag);
      int k;
      int base;
      k = slot / 2;
      if (slot % 2 == 0 && k >= h) begin
        w = k - h;
        base = 0;
      end else if (slot % 2 == 1 && k < h) begin
        w = 30 - h + k;
        base = 1;
      end else if (slot % 2 == 1) begin
        w = 30 + k - h;
        base = 1;
      end else begin
        w = 60 - h + k;
        base = 3;
      end
      lag = base + ((upper != 0) ? 2 : 0);
    endfunction

    // coupled recursion of one chain for one sample
    function void couple_chain(int p, int first, int s);
      int plane;
      int coupling;
      int z_prev;
      if (s < 0)
        return;
      plane = p / 2;
      coupling = active[p].c;
      for (int w = first; w < first + 30; w++) begin
        z_prev = z_at(plane, w - 1, s);
        z_hist[plane][w][s % HISTORY] = sat16(longint'(y_at(plane, w, s)) + rnd(longint'(coupling) * z_prev, 11));
      end
    endfunction

    // regularizer
    function int regularize(int p, int w, int s);
      int plane;
      longint sum;
      plane = p / 2;
      sum = 0;
      for (int t = 0; t < 4; t++) begin
        sum += longint'(active[p].g[0][t]) * z_at(plane, w, s - t);
        for (int d = 1; d <= h; d++)
          sum += longint'(active[p].g[d][t]) * (longint'(z_at(plane, w - d, s - t)) + longint'(z_at(plane, w + d, s - t)));
      end
      return sat16(rnd(sum, 10));
    endfunction

    // primitive assembly
    function void emit(int p, int w, int close);
      prim_t prim;
      int plane;
      int tot;
      plane = p / 2;
      tot = hit_tot[plane][w];
      prim.data[63:48] = 16'(close - tot);
      prim.data[47:40] = 8'(120 * plane + w);
      prim.data[39:32] = 8'(tot);
      prim.data[31:16] = 16'(hit_peak[plane][w]);
      prim.data[15:0] = 16'(hit_integral[plane][w]);
      prim.close = close;
      prim.part = p;
      out.push_back(prim);
      hit_tot[plane][w] = 0;
      hit_peak[plane][w] = 0;
      hit_integral[plane][w] = 0;
    endfunction

    // hit finder, one wire and sample
    function void find_hit(int p, int w, int s, int r);
      int plane;
      int scaled;
      plane = p / 2;

      // count a negative r as 0
      scaled = (r > 0) ? (r >>> 4) : 0;

      if (hit_tot[plane][w] == 0) begin
        if (r >= active[p].th) begin
          hit_tot[plane][w] = 1;
          hit_peak[plane][w] = scaled;
          hit_integral[plane][w] = scaled;
        end
        return;
      end

      if (r < active[p].tl) begin
        emit(p, w, s);
        return;
      end

      hit_tot[plane][w] += 1;
      if (scaled > hit_peak[plane][w])
        hit_peak[plane][w] = scaled;
      hit_integral[plane][w] = (hit_integral[plane][w] + scaled > 16383) ? 16383 : hit_integral[plane][w] + scaled;
      // close by force at tot 127
      if (hit_tot[plane][w] == 127)
        emit(p, w, s + 1);
    endfunction

    // one frame of samples
    function void push_frame(logic [15:0] lanes [4][60]);
      int f;
      f = frame;

      // load the active sets at the frame start
      for (int p = 0; p < 4; p++)
        if (apply_pending[p]) begin
          active[p] = shadow[p];
          apply_pending[p] = 0;
        end

      // pedestal and time recursion of sample f
      for (int p = 0; p < 4; p++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          int w;
          int plane;
          int x;
          longint feedback;
          w = (slot % 2 == 0) ? slot / 2 : 30 + (slot - 1) / 2;
          plane = p / 2;
          x = sat16(longint'(lanes[p][slot]) - longint'(ped[p][w]));
          feedback = longint'(active[p].a1) * y_at(plane, 60 * (p % 2) + w, f - 1) +
                     longint'(active[p].a2) * y_at(plane, 60 * (p % 2) + w, f - 2);
          y_hist[plane][60 * (p % 2) + w][f % HISTORY] = sat16(longint'(x) + rnd(feedback, 14));
        end

      // coupled recursion, in plane order
      for (int plane = 0; plane < 2; plane++) begin
        couple_chain(2 * plane, 0, f);
        couple_chain(2 * plane, 30, f - 1);
        couple_chain(2 * plane + 1, 60, f - 2);
        couple_chain(2 * plane + 1, 90, f - 3);
      end

      // regularizer and hit finder on the output schedule
      for (int p = 0; p < 4; p++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          int w;
          int lag;
          int s;
          output_slot(slot, p % 2, w, lag);
          w += 60 * (p % 2);
          s = f - lag;
          if (s >= 0)
            find_hit(p, w, s, regularize(p, w, s));
        end

      frame = f + 1;
    endfunction

    // append out[] to q and empty it
    function void take_outputs(ref prim_t q[$]);
      while (out.size() > 0)
        q.push_back(out.pop_front());
    endfunction

    // newest close sample released by partition p after the given number of pushed frames, -1 for none
    function int mark(int p, int frames);
      int f;
      int delay;
      f = frames - 1;
      delay = (p % 2 == 1) ? 5 : 3;
      return (f >= delay) ? f - delay : -1;
    endfunction

    // newest close sample released by all four partitions, by default after the frames pushed so far
    function int released_close(int frames = -1);
      int newest;
      if (frames < 0)
        frames = frame;
      newest = mark(0, frames);
      for (int p = 1; p < 4; p++)
        if (mark(p, frames) < newest)
          newest = mark(p, frames);
      return newest;
    endfunction

  endclass

endpackage
