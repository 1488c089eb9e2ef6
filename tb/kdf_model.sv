package kdf_model_pkg;

  import kdf_pkg::*;

  localparam int UPSTREAM = 0;
  localparam int DOWNSTREAM = 1;
  localparam int WINDOW_SEGMENTS = 256;
  localparam int COUNTER_MAX = 16'hFFFF;

  // register values of release 1.2 after a ring reset
  localparam logic [15:0] ID_VALUE = 16'h4B44;
  localparam logic [15:0] REVISION_VALUE = 16'h0001;
  localparam cfg_t DEFAULT_CONSTANTS = '{
    dca2: 16'd900,
    zmin: -16'sd4096,
    zmax: 16'sd4096,
    th2min: 28'd10000,
    th2max: 28'd4000000,
    mk2: 16'd22698,
    mpi2: 16'd1814,
    mmu2: 16'd1040
  };

  typedef struct {
    logic [7:0] tag;
    int first;
    int count;
    real stamp;
  } window_t;

  typedef struct {
    logic [7:0] tag;
    int up_first;
    int up_count;
    int down_first;
    int down_count;
    real stamp;
  } paired_t;

  class kdf_model;

    int lanes;

    // segments stored per side, windows point into them
    seg_t up_segments[$];
    seg_t down_segments[$];
    window_t open_window[2];
    bit open_valid[2];
    window_t complete[2][$];
    paired_t paired[$];

    // status counters
    int unsigned windows_discarded[2];
    int unsigned segments_dropped[2];
    int unsigned windows_paired;

    function new(int lanes = 2);
      this.lanes = lanes;
      open_valid[0] = 0;
      open_valid[1] = 0;
      windows_discarded[0] = 0;
      windows_discarded[1] = 0;
      segments_dropped[0] = 0;
      segments_dropped[1] = 0;
      windows_paired = 0;
    endfunction

    // arithmetic functions
    static function longint floor_div(longint a, longint b);
      longint q;
      q = a / b;
      if ((a % b) != 0 && ((a < 0) != (b < 0)))
        q = q - 1;
      return q;
    endfunction

    static function longint isqrt(longint v);
      longint low;
      longint high;
      longint middle;
      low = 0;
      high = 64'd3037000499;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (middle * middle <= v)
          low = middle;
        else
          high = middle - 1;
      end
      return low;
    endfunction

    static function longint clamp(longint v, longint low, longint high);
      if (v < low)
        return low;
      if (v > high)
        return high;
      return v;
    endfunction

    static function longint field(logic signed [15:0] v);
      return longint'(v);
    endfunction

    // distance, vertex and angle flags of one pair
    static function logic [2:0] cut_flags(seg_t u, seg_t d, cfg_t cfg, output longint c, output longint s, output longint n);
      longint dx;
      longint dy;
      longint dtx;
      longint dty;
      longint cross_product;
      longint dca2;
      longint zmin;
      longint zmax;
      longint th2min;
      longint th2max;

      dx = field(d.x) - field(u.x);
      dy = field(d.y) - field(u.y);
      dtx = field(d.tx) - field(u.tx);
      dty = field(d.ty) - field(u.ty);

      cross_product = dx * dty - dy * dtx;
      s = dtx * dtx + dty * dty;
      n = -(dx * dtx + dy * dty);
      c = (cross_product < 0) ? -cross_product : cross_product;
      if (c > (64'd1 << 25) - 1)
        c = (64'd1 << 25) - 1;

      dca2 = longint'({48'd0, cfg.dca2});
      zmin = longint'(cfg.zmin);
      zmax = longint'(cfg.zmax);
      th2min = longint'({36'd0, cfg.th2min});
      th2max = longint'({36'd0, cfg.th2max});

      return {c * c < dca2 * s, zmin * s < 1024 * n && 1024 * n < zmax * s, th2min < s && s < th2max};
    endfunction

    static function bit pair_passes(seg_t u, seg_t d, cfg_t cfg, output longint c, output longint s, output longint n);
      return &cut_flags(u, d, cfg, c, s, n);
    endfunction

    // trigger primitive of a passing pair
    static function logic [63:0] make_primitive(seg_t u, seg_t d, cfg_t cfg, logic [7:0] tag);
      longint c;
      longint s;
      longint n;
      longint r;
      longint zmag;
      longint z;
      longint pu;
      longint pd;
      longint q1;
      longint q2;
      longint t1;
      longint t3;
      longint m2pi;
      longint m2mu;
      longint dca;
      prim_t word;
      void'(pair_passes(u, d, cfg, c, s, n));

      r = isqrt(s);
      zmag = ((n < 0) ? -n : n) * 64 / s;
      if (zmag > 2047)
        zmag = 2047;
      z = (n < 0) ? -zmag : zmag;

      pu = longint'({48'd0, u.p});
      pd = longint'({48'd0, d.p});
      q1 = (pu == 0) ? 65535 : clamp(pd * 4096 / pu, 0, 65535);
      q2 = (pd == 0) ? 65535 : clamp(pu * 4096 / pd, 0, 65535);
      t1 = floor_div(longint'({48'd0, cfg.mk2}) * (4096 - q1), 4096);
      t3 = (pu * pd * s) >>> 30;
      m2pi = t1 + floor_div(longint'({48'd0, cfg.mpi2}) * (4096 - q2), 4096) - t3;
      m2mu = t1 + floor_div(longint'({48'd0, cfg.mmu2}) * (4096 - q2), 4096) - t3;

      dca = c / r;
      if (dca > 255)
        dca = 255;

      word.tag = tag;
      word.z = 12'(z);
      word.dca = 8'(dca);
      word.theta = 12'(r / 4);
      word.m2pi = 12'(clamp(floor_div(m2pi, 16), -2048, 2047));
      word.m2mu = 12'(clamp(floor_div(m2mu, 16), -2048, 2047));
      return word;
    endfunction

    // segment beats from the ports
    function void add_beat(int side, logic [PORT_W-1:0] data, bit last, real stamp);
      seg_t segment;
      if (!open_valid[side]) begin
        open_window[side].tag = data[PORT_W-1:SEG_W];
        open_window[side].first = (side == UPSTREAM) ? up_segments.size() : down_segments.size();
        open_window[side].count = 0;
        open_valid[side] = 1;
      end

      segment = data[SEG_W-1:0];
      if (segment.p != 0) begin
        if (open_window[side].count < WINDOW_SEGMENTS) begin
          if (side == UPSTREAM)
            up_segments.push_back(segment);
          else
            down_segments.push_back(segment);
          open_window[side].count++;
        end else if (segments_dropped[side] < COUNTER_MAX) begin
          segments_dropped[side]++;
        end
      end

      if (last) begin
        open_window[side].stamp = stamp;
        complete[side].push_back(open_window[side]);
        open_valid[side] = 0;
        pair_windows();
      end
    endfunction

    // pairing by signed tag difference
    function void pair_windows();
      window_t up;
      window_t down;
      logic signed [7:0] difference;
      paired_t entry;
      while (complete[UPSTREAM].size() > 0 && complete[DOWNSTREAM].size() > 0) begin
        up = complete[UPSTREAM][0];
        down = complete[DOWNSTREAM][0];
        difference = up.tag - down.tag;
        if (difference == 0) begin
          entry.tag = up.tag;
          entry.up_first = up.first;
          entry.up_count = up.count;
          entry.down_first = down.first;
          entry.down_count = down.count;
          entry.stamp = (up.stamp > down.stamp) ? up.stamp : down.stamp;
          paired.push_back(entry);
          if (windows_paired < COUNTER_MAX)
            windows_paired++;
          void'(complete[UPSTREAM].pop_front());
          void'(complete[DOWNSTREAM].pop_front());
        end else if (difference < 0) begin
          if (windows_discarded[UPSTREAM] < COUNTER_MAX)
            windows_discarded[UPSTREAM]++;
          void'(complete[UPSTREAM].pop_front());
        end else begin
          if (windows_discarded[DOWNSTREAM] < COUNTER_MAX)
            windows_discarded[DOWNSTREAM]++;
          void'(complete[DOWNSTREAM].pop_front());
        end
      end
    endfunction

    // primitives of one paired window under one set, in port order
    function void window_primitives(int index, cfg_t cfg, ref logic [63:0] out[$]);
      paired_t w;
      seg_t u;
      seg_t d;
      longint c;
      longint s;
      longint n;
      int passes;
      w = paired[index];
      passes = (w.up_count + lanes - 1) / lanes;
      for (int pass = 0; pass < passes; pass++)
        for (int j = 0; j < w.down_count; j++)
          for (int lane = 0; lane < lanes; lane++) begin
            if (pass * lanes + lane < w.up_count) begin
              u = up_segments[w.up_first + pass * lanes + lane];
              d = down_segments[w.down_first + j];
              if (pair_passes(u, d, cfg, c, s, n))
                out.push_back(make_primitive(u, d, cfg, w.tag));
            end
          end
    endfunction

    function longint pairs_tested(int index);
      return longint'(paired[index].up_count) * longint'(paired[index].down_count);
    endfunction

    function status_t status(int unsigned primitives_sent);
      status_t value;
      value.bt_windows_discarded = 16'(windows_discarded[UPSTREAM]);
      value.sp_windows_discarded = 16'(windows_discarded[DOWNSTREAM]);
      value.bt_segments_dropped = 16'(segments_dropped[UPSTREAM]);
      value.sp_segments_dropped = 16'(segments_dropped[DOWNSTREAM]);
      value.windows_paired = 16'(windows_paired);
      value.primitives_sent = (primitives_sent > COUNTER_MAX) ? 16'(COUNTER_MAX) : 16'(primitives_sent);
      return value;
    endfunction

  endclass

endpackage
