// Testbench reference of rrm, from its interface specification
package rrm_tb_pkg;

  typedef logic [255:0] prim_t;
  typedef logic [63:0] record_t;

  localparam int COL = 0;
  localparam int ROW = 1;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_PRIM_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_STAMP_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_COL_ENTRY = 16'h0020;
  localparam logic [15:0] ADDR_ROW_ENTRY = 16'h0024;
  localparam logic [31:0] ID_VALUE = 32'h52524D01;

  // primitive record fields
  localparam int EDGE_LSB [3] = '{0, 114, 185};
  localparam int TX0_LSB = 71;
  localparam int TX1_LSB = 77;
  localparam int TY0_LSB = 83;
  localparam int TY1_LSB = 89;
  localparam int VIEW_LSB = 95;
  localparam int ID_LSB = 97;

  function automatic longint edge_a(prim_t prim, int e);
    return longint'($signed(prim[EDGE_LSB[e] +: 18]));
  endfunction

  function automatic longint edge_b(prim_t prim, int e);
    return longint'($signed(prim[EDGE_LSB[e] + 18 +: 18]));
  endfunction

  function automatic longint edge_c(prim_t prim, int e);
    return longint'($signed(prim[EDGE_LSB[e] + 36 +: 35]));
  endfunction

  function automatic int prim_view(prim_t prim);
    return int'(prim[VIEW_LSB +: 2]);
  endfunction

  // Primitive records built from coefficients or from a triangle's vertices
  class prim_shape;

    static function prim_t pack_prim(longint a [3], longint b [3], longint c [3], int tx0, int tx1, int ty0,
                                     int ty1, int view, int id);
      prim_t prim;
      prim = '0;
      for (int e = 0; e < 3; e++) begin
        prim[EDGE_LSB[e] +: 18] = a[e][17:0];
        prim[EDGE_LSB[e] + 18 +: 18] = b[e][17:0];
        prim[EDGE_LSB[e] + 36 +: 35] = c[e][34:0];
      end
      prim[TX0_LSB +: 6] = tx0[5:0];
      prim[TX1_LSB +: 6] = tx1[5:0];
      prim[TY0_LSB +: 6] = ty0[5:0];
      prim[TY1_LSB +: 6] = ty1[5:0];
      prim[VIEW_LSB +: 2] = view[1:0];
      prim[ID_LSB +: 17] = id[16:0];
      return prim;
    endfunction

    // Vertices are in sixteenths of a pixel. The winding is flipped where needed
    // so that the covered is where all three edge functions are positive.
    static function prim_t triangle(int x [3], int y [3], int tx0, int tx1, int ty0, int ty1, int view, int id);
      longint a [3];
      longint b [3];
      longint c [3];
      longint area;
      int order [3];
      area = 0;
      for (int i = 0; i < 3; i++) begin
        area += longint'(x[i]) * y[(i + 1) % 3] - longint'(x[(i + 1) % 3]) * y[i];
      end
      order = (area < 0) ? '{0, 2, 1} : '{0, 1, 2};
      for (int i = 0; i < 3; i++) begin
        int p;
        int q;
        p = order[i];
        q = order[(i + 1) % 3];
        a[i] = longint'(y[p]) - y[q];
        b[i] = longint'(x[q]) - x[p];
        c[i] = longint'(x[p]) * y[q] - longint'(x[q]) * y[p];
      end
      return pack_prim(a, b, c, tx0, tx1, ty0, ty1, view, id);
    endfunction

    // tile index of a position in sixteenths, clamped to the screen
    static function int tile_of(int position);
      int tile;
      tile = (position >= 0) ? position / 512 : -((511 - position) / 512);
      if (tile < 0) return 0;
      if (tile > 63) return 63;
      return tile;
    endfunction

    static function prim_t triangle_boxed(int x [3], int y [3], int view, int id);
      int xmin;
      int xmax;
      int ymin;
      int ymax;
      xmin = x[0];
      xmax = x[0];
      ymin = y[0];
      ymax = y[0];
      for (int i = 1; i < 3; i++) begin
        if (x[i] < xmin) xmin = x[i];
        if (x[i] > xmax) xmax = x[i];
        if (y[i] < ymin) ymin = y[i];
        if (y[i] > ymax) ymax = y[i];
      end
      return triangle(x, y, tile_of(xmin), tile_of(xmax), tile_of(ymin), tile_of(ymax), view, id);
    endfunction

  endclass

  function automatic string record_text(record_t record);
    return $sformatf("%016h (mask %04h x %0d y %0d view %0d id %0d last %0d)", record, record[15:0], record[29:16],
                     record[43:30], record[45:44], record[62:46], record[63]);
  endfunction

  // Rate tables as the loader builds them, and the rasterization of a primitive
  // against them. Codes of tiles not written since the last core reset read 0.
  class rate_map;
    int code [2][4][64];
    int offset [2][4][64];
    int last [2][4];
    logic [31:0] readback [2];
    bit order_error;

    function new();
      clear();
    endfunction

    function void clear();
      for (int axis = 0; axis < 2; axis++) begin
        for (int view = 0; view < 4; view++) begin
          last[axis][view] = -1;
          for (int tile = 0; tile < 64; tile++) begin
            code[axis][view][tile] = 0;
            offset[axis][view][tile] = 0;
          end
        end
        readback[axis] = '0;
      end
      order_error = 0;
    endfunction

    // returns 1 when the write is taken, 0 when it is ignored
    function bit write(int axis, logic [17:0] data);
      int view;
      int index;
      int value;
      int position;
      int previous;
      view = int'(data[17:16]);
      index = int'(data[13:8]);
      value = int'(data[7:0]);
      previous = last[axis][view];
      if (index == 0) begin
        position = 0;
      end else if (previous >= 0 && index == previous + 1) begin
        position = offset[axis][view][previous] + code[axis][view][previous];
      end else if (previous >= 0 && index == previous) begin
        position = offset[axis][view][previous];
      end else begin
        order_error = 1;
        return 0;
      end
      code[axis][view][index] = value;
      offset[axis][view][index] = position;
      last[axis][view] = index;
      readback[axis] = {position[13:0], data[17:16], 2'b00, data[13:8], data[7:0]};
      return 1;
    endfunction

    function int records_of(prim_t prim);
      int count;
      int view;
      count = 0;
      view = prim_view(prim);
      for (int ty = int'(prim[TY0_LSB +: 6]); ty <= int'(prim[TY1_LSB +: 6]); ty++) begin
        for (int tx = int'(prim[TX0_LSB +: 6]); tx <= int'(prim[TX1_LSB +: 6]); tx++) begin
          count += ((code[COL][view][tx] + 3) / 4) * ((code[ROW][view][ty] + 3) / 4);
        end
      end
      return count;
    endfunction

    function void rasterize(prim_t prim, ref record_t records [$]);
      longint a [3];
      longint b [3];
      longint c [3];
      bit owns [3];
      int view;
      int first;
      logic [16:0] id;
      first = records.size();
      view = prim_view(prim);
      id = prim[ID_LSB +: 17];
      for (int e = 0; e < 3; e++) begin
        a[e] = edge_a(prim, e);
        b[e] = edge_b(prim, e);
        c[e] = edge_c(prim, e);
        owns[e] = (a[e] > 0) || (a[e] == 0 && b[e] > 0);
      end
      for (int ty = int'(prim[TY0_LSB +: 6]); ty <= int'(prim[TY1_LSB +: 6]); ty++) begin
        for (int tx = int'(prim[TX0_LSB +: 6]); tx <= int'(prim[TX1_LSB +: 6]); tx++) begin
          longint kx;
          longint ky;
          longint scaled [3];
          kx = code[COL][view][tx];
          ky = code[ROW][view][ty];
          if (kx == 0 || ky == 0) continue;
          for (int e = 0; e < 3; e++) begin
            longint t;
            t = 16 * a[e] * (32 * tx) + 16 * b[e] * (32 * ty) + c[e];
            scaled[e] = t * kx * ky;
          end
          for (int sv = 0; sv < (ky + 3) / 4; sv++) begin
            for (int su = 0; su < (kx + 3) / 4; su++) begin
              logic [15:0] mask;
              logic [13:0] phys_x;
              logic [13:0] phys_y;
              mask = '0;
              for (int j = 0; j < 4; j++) begin
                for (int i = 0; i < 4; i++) begin
                  longint u;
                  longint v;
                  bit covered;
                  u = 4 * su + i;
                  v = 4 * sv + j;
                  covered = (u < kx) && (v < ky);
                  for (int e = 0; e < 3; e++) begin
                    longint value;
                    value = scaled[e] + 256 * (2 * u + 1) * a[e] * ky + 256 * (2 * v + 1) * b[e] * kx;
                    if (!(value > 0 || (value == 0 && owns[e]))) covered = 0;
                  end
                  mask[4 * j + i] = covered;
                end
              end
              phys_x = 14'(offset[COL][view][tx] + 4 * su);
              phys_y = 14'(offset[ROW][view][ty] + 4 * sv);
              records.push_back({1'b0, id, 2'(view), phys_y, phys_x, mask});
            end
          end
        end
      end

      // LAST on the primitive's final record
      if (records.size() > first) records[records.size() - 1][63] = 1'b1;
    endfunction
  endclass

endpackage
