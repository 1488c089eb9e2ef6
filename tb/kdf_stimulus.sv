package kdf_stimulus_pkg;

  import kdf_pkg::*;
  import kdf_model_pkg::*;

  localparam int STYLE_SPARSE = 0;
  localparam int STYLE_DENSE = 1;
  localparam int STYLE_CLUSTER = 2;
  localparam int STYLE_ALLPASS = 3;
  localparam int STYLE_WIDE = 4;

  typedef struct packed {
    logic last;
    logic [PORT_W-1:0] data;
  } beat_t;

  class kdf_stimulus;

    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h243F6A8885A308D3 ^ (64'(seed) * 64'h9E3779B97F4A7C15);
      for (int k = 0; k < 8; k++)
        void'(random_word());
    endfunction

    // xorshift, so every simulator draws the same stimulus from a seed
    function logic [31:0] random_word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int random_range(int low, int high);
      longint span;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'({32'd0, random_word()}) % span);
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // constants sets

    function cfg_t random_set();
      cfg_t cfg;
      cfg.dca2 = 16'(random_range(60, 1500));
      cfg.zmin = 16'(-random_range(1000, 4500));
      cfg.zmax = 16'(random_range(1000, 4500));
      cfg.th2min = 28'(longint'(random_range(0, 200)) ** 2);
      cfg.th2max = 28'(longint'(random_range(1000, 16383)) ** 2 + 1);
      cfg.mk2 = 16'(random_word());
      cfg.mpi2 = 16'(random_word());
      cfg.mmu2 = 16'(random_word());
      return cfg;
    endfunction

    function cfg_t wide_set();
      cfg_t cfg;
      cfg.dca2 = 16'hFFFF;
      cfg.zmin = 16'h8000;
      cfg.zmax = 16'h7FFF;
      cfg.th2min = 28'd0;
      cfg.th2max = 28'd268402690;
      cfg.mk2 = 16'(random_word());
      cfg.mpi2 = 16'(random_word());
      cfg.mmu2 = 16'(random_word());
      return cfg;
    endfunction

    // segments

    function seg_t random_segment(int position, int slope, int p_low, int p_high);
      seg_t s;
      s.x = 16'(random_range(-position, position));
      s.y = 16'(random_range(-position, position));
      s.tx = 16'(random_range(-slope, slope));
      s.ty = 16'(random_range(-slope, slope));
      s.p = 16'(random_range(p_low, p_high));
      return s;
    endfunction

    function int extreme_momentum(int low, int high);
      case (random_range(0, 9))
        0: return random_range(1, 60);
        1: return random_range(62000, 65535);
        default: return random_range(low, high);
      endcase
    endfunction

    // a daughter from a vertex within z_range / 1000 of 10 m along the parent
    function seg_t related_segment(seg_t parent, int z_range, int slope_range, longint s_low, longint s_high, int noise,
                                   bit wide_momentum);
      seg_t s;
      longint dtx;
      longint dty;
      longint z;
      longint x;
      longint y;
      longint tx;
      longint ty;
      for (int attempt = 0; attempt < 1000; attempt++) begin
        dtx = random_range(-slope_range, slope_range);
        dty = random_range(-slope_range, slope_range);
        if (dtx * dtx + dty * dty <= s_low || dtx * dtx + dty * dty >= s_high)
          continue;
        z = random_range(-z_range, z_range);
        x = longint'(parent.x) - (dtx * z) / 1000 + random_range(-noise, noise);
        y = longint'(parent.y) - (dty * z) / 1000 + random_range(-noise, noise);
        tx = longint'(parent.tx) + dtx;
        ty = longint'(parent.ty) + dty;
        if (x < -32768 || x > 32767 || y < -32768 || y > 32767 || tx < -32768 || tx > 32767 || ty < -32768 || ty > 32767)
          continue;
        s.x = 16'(x);
        s.y = 16'(y);
        s.tx = 16'(tx);
        s.ty = 16'(ty);
        s.p = 16'(wide_momentum ? extreme_momentum(300, 9000) : random_range(500, 8000));
        return s;
      end
      s = parent;
      s.tx = 16'(longint'(parent.tx) + ((parent.tx > 0) ? -300 : 300));
      return s;
    endfunction

    // a daughter at a small angle with a distance near the widest cut, so that c / r passes 255
    function seg_t edge_segment(seg_t parent);
      seg_t s;
      cfg_t cfg;
      longint a;
      longint b;
      longint square;
      longint c_target;
      longint n_target;
      longint x;
      longint y;
      longint c;
      longint n;
      longint sum;
      cfg = wide_set();
      for (int attempt = 0; attempt < 100; attempt++) begin
        a = random_range(-2, 2);
        b = random_range(-2, 2);
        square = a * a + b * b;
        if (square == 0)
          continue;
        c_target = kdf_model::isqrt(65535 * square - 1) - random_range(0, 20);
        n_target = random_range(-30, 30) * square;
        if (random_range(0, 1) == 1)
          c_target = -c_target;
        x = longint'(parent.x) + (b * c_target - a * n_target) / square;
        y = longint'(parent.y) + (-a * c_target - b * n_target) / square;
        if (x < -32768 || x > 32767 || y < -32768 || y > 32767)
          continue;
        s = parent;
        s.x = 16'(x);
        s.y = 16'(y);
        s.tx = 16'(longint'(parent.tx) + a);
        s.ty = 16'(longint'(parent.ty) + b);
        if (longint'(s.tx) != longint'(parent.tx) + a || longint'(s.ty) != longint'(parent.ty) + b)
          continue;
        s.p = 16'(extreme_momentum(300, 9000));
        if (kdf_model::pair_passes(parent, s, cfg, c, sum, n))
          return s;
      end
      return related_segment(parent, 30000, 11000, 0, 268435455, 150, 1);
    endfunction

    // integers x, y with a x + b y = gcd(a, b)
    function longint extended_gcd(longint a, longint b, output longint x, output longint y);
      longint g;
      longint x1;
      longint y1;
      if (b == 0) begin
        x = (a < 0) ? -1 : 1;
        y = 0;
        return (a < 0) ? -a : a;
      end
      g = extended_gcd(b, a % b, x1, y1);
      x = y1;
      y = x1 - (a / b) * y1;
      return g;
    endfunction

    function longint round_div(longint a, longint b);
      return kdf_model::floor_div(2 * a + b, 2 * b);
    endfunction

    // position differences for slope differences a, b giving exactly C, with N near 0
    function bit solve_distance(longint a, longint b, longint c, output longint dx, output longint dy);
      longint x;
      longint y;
      longint n;
      if (extended_gcd(b, a, x, y) != 1)
        return 0;
      dx = c * x;
      dy = -c * y;
      n = -(a * dx + b * dy);
      dx = dx + a * round_div(n, a * a + b * b);
      dy = dy + b * round_div(n, a * a + b * b);
      return 1;
    endfunction

    // position differences for slope differences a, b giving exactly N, with C near 0
    function bit solve_vertex(longint a, longint b, longint n, output longint dx, output longint dy);
      longint x;
      longint y;
      longint c;
      if (extended_gcd(a, b, x, y) != 1)
        return 0;
      dx = -n * x;
      dy = -n * y;
      c = b * dx - a * dy;
      dx = dx - b * round_div(c, a * a + b * b);
      dy = dy + a * round_div(c, a * a + b * b);
      return 1;
    endfunction

    function bit offset_segment(seg_t base, longint dx, longint dy, longint a, longint b, output seg_t s);
      longint x;
      longint y;
      longint tx;
      longint ty;
      x = longint'(base.x) + dx;
      y = longint'(base.y) + dy;
      tx = longint'(base.tx) + a;
      ty = longint'(base.ty) + b;
      if (x < -32768 || x > 32767 || y < -32768 || y > 32767 || tx < -32768 || tx > 32767 || ty < -32768 || ty > 32767)
        return 0;
      s.x = 16'(x);
      s.y = 16'(y);
      s.tx = 16'(tx);
      s.ty = 16'(ty);
      s.p = 16'(random_range(300, 9000));
      return 1;
    endfunction

    // one pair that passes and one that fails only the chosen cut, each within one unit of its bound
    function void boundary_pair(cfg_t cfg, seg_t u, int cut, ref seg_t downs[$]);
      seg_t pass_segment;
      seg_t fail_segment;
      logic [2:0] expected;
      longint a;
      longint b;
      longint square;
      longint low;
      longint high;
      longint bound;
      longint dx;
      longint dy;
      longint c;
      longint s;
      longint n;
      bit ok;
      low = (cfg.th2min < 1024) ? 1024 : longint'(cfg.th2min) + 1;
      high = (cfg.th2max > 4000000) ? 4000000 : longint'(cfg.th2max) - 1;
      expected = (cut == 1) ? 3'b011 : (cut == 2 || cut == 3) ? 3'b101 : 3'b110;
      for (int attempt = 0; attempt < 400; attempt++) begin
        case (cut)
          0: begin
            // the largest S under TH2MAX, and S at or just over it
            a = kdf_model::isqrt(longint'(cfg.th2max) - 1) - attempt;
            if (a < 1)
              return;
            b = kdf_model::isqrt(longint'(cfg.th2max) - 1 - a * a);
            ok = offset_segment(u, 0, 0, a, b, pass_segment) && offset_segment(u, 0, 0, a, b + 1, fail_segment);
          end
          4: begin
            // S at or just under TH2MIN, and the next one over it
            a = kdf_model::isqrt(longint'(cfg.th2min)) - attempt;
            if (a < 0)
              return;
            b = kdf_model::isqrt(longint'(cfg.th2min) - a * a);
            ok = offset_segment(u, 0, 0, a, b + 1, pass_segment) && offset_segment(u, 0, 0, a, b, fail_segment);
          end
          default: begin
            if (high <= low)
              return;
            a = kdf_model::isqrt(random_range(int'(low), int'(high)));
            b = random_range(1, 40);
            square = a * a + b * b;
            if (square <= longint'(cfg.th2min) || square >= longint'(cfg.th2max))
              continue;
            if (cut == 1) begin
              // C just under the bound of DCA2 S, and at it
              bound = kdf_model::isqrt(longint'({48'd0, cfg.dca2}) * square - 1);
              ok = solve_distance(a, b, bound, dx, dy) && offset_segment(u, dx, dy, a, b, pass_segment);
              ok = ok && solve_distance(a, b, bound + 1, dx, dy) && offset_segment(u, dx, dy, a, b, fail_segment);
            end else begin
              // 1024 N just inside ZMAX S or ZMIN S, and at or past it
              if (cut == 2)
                bound = -kdf_model::floor_div(-longint'(cfg.zmax) * square, 1024) - 1;
              else
                bound = kdf_model::floor_div(longint'(cfg.zmin) * square, 1024) + 1;
              ok = solve_vertex(a, b, bound, dx, dy) && offset_segment(u, dx, dy, a, b, pass_segment);
              bound = (cut == 2) ? bound + 1 : bound - 1;
              ok = ok && solve_vertex(a, b, bound, dx, dy) && offset_segment(u, dx, dy, a, b, fail_segment);
            end
          end
        endcase
        if (ok && kdf_model::cut_flags(u, pass_segment, cfg, c, s, n) == 3'b111 &&
            kdf_model::cut_flags(u, fail_segment, cfg, c, s, n) == expected) begin
          downs.push_back(pass_segment);
          downs.push_back(fail_segment);
          return;
        end
      end
    endfunction

    // a segment whose pair with u passes the distance cut at DCA2 = high and fails it at DCA2 = low,
    // passing the other cuts of cfg, at a random distance between (place 0), the shortest that fails
    // at low (1) or the longest that passes at high (2)
    function bit distance_between(cfg_t cfg, seg_t u, int low, int high, int place, output seg_t s);
      cfg_t low_set;
      cfg_t high_set;
      longint a;
      longint b;
      longint square;
      longint first;
      longint last;
      longint distance;
      longint dx;
      longint dy;
      longint c;
      longint sum;
      longint n;
      low_set = cfg;
      low_set.dca2 = 16'(low);
      high_set = cfg;
      high_set.dca2 = 16'(high);
      for (int attempt = 0; attempt < 400; attempt++) begin
        a = random_range(110, 1900);
        b = random_range(1, 40);
        square = a * a + b * b;
        first = kdf_model::isqrt(longint'(low) * square - 1) + 1;
        last = kdf_model::isqrt(longint'(high) * square - 1);
        if (last < first)
          continue;
        case (place)
          1: distance = first;
          2: distance = last;
          default: distance = random_range(int'(first), int'(last));
        endcase
        if (solve_distance(a, b, distance, dx, dy) && offset_segment(u, dx, dy, a, b, s) &&
            kdf_model::cut_flags(u, s, high_set, c, sum, n) == 3'b111 && kdf_model::cut_flags(u, s, low_set, c, sum, n) == 3'b011)
          return 1;
      end
      return 0;
    endfunction

    // two equal upstream segments, so both lanes see every bound
    function void boundary_segments(cfg_t cfg, ref seg_t ups[$], ref seg_t downs[$]);
      seg_t u;
      ups.delete();
      downs.delete();
      u = random_segment(8000, 2000, 3000, 9000);
      ups.push_back(u);
      ups.push_back(u);
      for (int cut = 0; cut < 5; cut++)
        boundary_pair(cfg, u, cut, downs);
    endfunction

    function seg_t default_related(seg_t parent);
      return related_segment(parent, 3800, 1300, 12000, 3900000, 12, 0);
    endfunction

    function seg_t small_offset(seg_t base, int position, int slope);
      seg_t s;
      s = base;
      s.x = 16'(longint'(base.x) + random_range(-position, position));
      s.y = 16'(longint'(base.y) + random_range(-position, position));
      s.tx = 16'(longint'(base.tx) + random_range(-slope, slope));
      s.ty = 16'(longint'(base.ty) + random_range(-slope, slope));
      s.p = 16'(random_range(3000, 9000));
      return s;
    endfunction

    // segments of one window pair in a style
    function void make_segments(int style, int up_count, int down_count, ref seg_t ups[$], ref seg_t downs[$]);
      seg_t base;
      ups.delete();
      downs.delete();
      case (style)
        STYLE_CLUSTER: begin
          base = random_segment(15000, 2500, 3000, 9000);
          for (int i = 0; i < up_count; i++)
            ups.push_back(small_offset(base, 3, 2));
          for (int j = 0; j < down_count; j++)
            downs.push_back(chance(85) ? related_segment(base, 3500, 1200, 15000, 3500000, 4, 0)
                                       : random_segment(20000, 3000, 500, 8000));
        end
        STYLE_ALLPASS: begin
          for (int i = 0; i < up_count; i++) begin
            base = random_segment(50, 0, 1, 65535);
            base.tx = 16'(random_range(-1000, -100));
            base.ty = 16'(random_range(-1000, -100));
            base.p = 16'(extreme_momentum(3000, 9000));
            ups.push_back(base);
          end
          for (int j = 0; j < down_count; j++) begin
            base = random_segment(50, 0, 1, 65535);
            base.tx = 16'(random_range(100, 1000));
            base.ty = 16'(random_range(100, 1000));
            base.p = 16'(extreme_momentum(300, 8000));
            downs.push_back(base);
          end
        end
        STYLE_WIDE: begin
          for (int i = 0; i < up_count; i++) begin
            base = random_segment(32767, 12000, 1, 65535);
            base.p = 16'(extreme_momentum(3000, 9000));
            ups.push_back(base);
          end
          for (int j = 0; j < down_count; j++)
            if (up_count > 0 && chance(15))
              downs.push_back(edge_segment(ups[random_range(0, up_count - 1)]));
            else if (up_count > 0 && chance(70))
              downs.push_back(related_segment(ups[random_range(0, up_count - 1)], 30000, 11000, 0, 268435455, 150, 1));
            else
              downs.push_back(random_segment(32767, 32767, 1, 65535));
        end
        default: begin
          for (int i = 0; i < up_count; i++)
            ups.push_back(random_segment(20000, 3000, 3000, 9000));
          for (int j = 0; j < down_count; j++) begin
            if (up_count > 0 && chance((style == STYLE_DENSE) ? 70 : up_count))
              downs.push_back(default_related(ups[random_range(0, up_count - 1)]));
            else
              downs.push_back(random_segment(20000, 3000, 500, 8000));
          end
        end
      endcase
    endfunction

    function beat_t marker_beat(logic [7:0] tag, bit last);
      beat_t beat;
      seg_t s;
      s = {random_word(), random_word(), random_word()};
      s.p = 16'd0;
      beat.data = {tag, s};
      beat.last = last;
      return beat;
    endfunction

    // beats of one window, later beats carrying other tags that the block must ignore
    function void window_beats(logic [7:0] tag, seg_t segments[$], int marker_percent, ref beat_t beats[$]);
      beat_t beat;
      bit first;
      beats.delete();
      first = 1;
      if (segments.size() == 0) begin
        for (int m = random_range(1, 3); m > 0; m--) begin
          beats.push_back(marker_beat(first ? tag : 8'(random_word()), m == 1));
          first = 0;
        end
        return;
      end
      foreach (segments[i]) begin
        while (chance(marker_percent)) begin
          beats.push_back(marker_beat(first ? tag : 8'(random_word()), 1'b0));
          first = 0;
        end
        beat.data = {first ? tag : 8'(random_word()), segments[i]};
        beat.last = (i == segments.size() - 1) && !chance(marker_percent);
        beats.push_back(beat);
        first = 0;
      end
      if (!beats[beats.size() - 1].last)
        beats.push_back(marker_beat(8'(random_word()), 1'b1));
    endfunction

    // idle ring cycles carry writes to this node, which the block must ignore
    function logic [31:0] garbage_word();
      logic [31:0] word;
      word = random_word();
      if (chance(60)) begin
        word[31] = 1'b1;
        word[30] = 1'b0;
        word[29:24] = NODE_ID;
        word[23:16] = 8'(random_range(0, 21));
      end
      return word;
    endfunction

  endclass

endpackage
