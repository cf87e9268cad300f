package dce_ref_pkg;

  import dce_pkg::*;

  // mesh points and bilinear interpolation

  function automatic int point_x(logic [31:0] point);
    return int'(signed'(point[15:0]));
  endfunction

  function automatic int point_y(logic [31:0] point);
    return int'(signed'(point[31:16]));
  endfunction

  function automatic logic [31:0] make_point(int x, int y);
    logic [15:0] px;
    logic [15:0] py;
    px = 16'(x);
    py = 16'(y);
    return {py, px};
  endfunction

  function automatic logic [15:0] interpolate(int fx, int fy, int p00, int p10, int p01, int p11, int limit);
    longint sum;
    longint value;
    sum = longint'((16 - fx) * (16 - fy)) * p00
        + longint'(fx * (16 - fy)) * p10
        + longint'((16 - fx) * fy) * p01
        + longint'(fx * fy) * p11;
    value = (sum + 128) >>> 8;
    if (value < 0)
      value = 0;
    if (value > limit)
      value = limit;
    return 16'(value);
  endfunction

  // tile walk

  function automatic void pixel_of(int tile_x, int tile_y, int n, output int px, output int py);
    px = TILE_W * tile_x + n % TILE_W;
    py = TILE_H * tile_y + n / TILE_W;
  endfunction

  function automatic void coordinate_of(logic [31:0] p00, logic [31:0] p10, logic [31:0] p01, logic [31:0] p11,
                                        int fx, int fy, output logic [15:0] x, output logic [15:0] y);
    x = interpolate(fx, fy, point_x(p00), point_x(p10), point_x(p01), point_x(p11), int'(X_MAX));
    y = interpolate(fx, fy, point_y(p00), point_y(p10), point_y(p01), point_y(p11), int'(Y_MAX));
  endfunction

  // source cache addressing

  function automatic logic [15:0] block_of(logic [15:0] x, logic [15:0] y);
    return {y[14:7], x[14:7]};
  endfunction

  function automatic logic [1:0] bank_of(logic [15:0] block);
    return {block[8], block[0]};
  endfunction

  function automatic logic [2:0] set_of(logic [15:0] block);
    return {block[9], block[2:1]};
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(logic [15:0] block);
    return {block[15:10], block[7:3]};
  endfunction

  function automatic logic [4:0] row_of(logic [15:0] block);
    return {bank_of(block), set_of(block)};
  endfunction

  function automatic logic [6:0] line_of(logic [15:0] block, int way);
    return {row_of(block), 2'(way)};
  endfunction

  // descriptors

  typedef struct packed {
    logic [33:0] reserved;
    logic [15:0] deadline;
    logic [5:0] tile_y;
    logic [4:0] tile_x;
    logic [2:0] view;
  } descriptor_t;

  function automatic logic [63:0] make_descriptor(int view, int tile_x, int tile_y, int deadline);
    descriptor_t d;
    d = '0;
    d.view = 3'(view);
    d.tile_x = 5'(tile_x);
    d.tile_y = 6'(tile_y);
    d.deadline = 16'(deadline);
    return d;
  endfunction

  function automatic bit descriptor_malformed(logic [63:0] data);
    descriptor_t d;
    d = data;
    return (d.reserved != '0) || (d.tile_x > 5'd19) || (d.tile_y > 6'd44);
  endfunction

  function automatic payload_t descriptor_payload(logic [63:0] data);
    return {30'd0, data[29:3]};
  endfunction

  // earliest deadline first

  function automatic int deadline_key(logic [15:0] deadline, logic [15:0] tile_clock);
    logic [15:0] difference;
    difference = deadline - tile_clock;
    return int'(signed'(difference));
  endfunction

  function automatic int pick_view(logic [VIEWS-1:0] eligible, logic [15:0] deadline [VIEWS], logic [15:0] tile_clock);
    int best;
    int best_key;
    best = -1;
    best_key = 0;
    for (int v = 0; v < VIEWS; v++) begin
      if (eligible[v] && (best < 0 || deadline_key(deadline[v], tile_clock) < best_key)) begin
        best = v;
        best_key = deadline_key(deadline[v], tile_clock);
      end
    end
    return best;
  endfunction

  // extended hamming (64,57)

  function automatic int payload_position(int bit_index);
    int count;
    count = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == bit_index)
          return position;
        count++;
      end
    end
    return -1;
  endfunction

  function automatic codeword_t secded_encode(payload_t payload);
    codeword_t word;
    int count;
    word = '0;
    count = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        word[position] = payload[count];
        count++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      logic check;
      check = 1'b0;
      for (int position = 1; position < 64; position++)
        if (((position >> k) & 1) == 1 && position != (1 << k))
          check ^= word[position];
      word[1 << k] = check;
    end
    word[0] = ^word[63:1];
    return word;
  endfunction

  function automatic void secded_decode(codeword_t word, output payload_t payload, output bit corrected,
                                        output bit uncorrectable);
    int syndrome;
    logic parity;
    int count;
    syndrome = 0;
    for (int position = 1; position < 64; position++)
      if (word[position])
        syndrome ^= position;
    parity = ^word;
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (parity) begin
      corrected = 1'b1;
      word[syndrome] = ~word[syndrome];
    end else if (syndrome != 0) begin
      uncorrectable = 1'b1;
    end
    count = 0;
    payload = '0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        payload[count] = word[position];
        count++;
      end
    end
  endfunction

  // refill request seen on the miss link

  typedef struct {
    int view;
    logic [15:0] block;
    logic [6:0] line;
    longint cycle;
  } request_t;

  typedef struct {
    logic [6:0] line;
    logic [WAYS-1:0] held;
    longint cycle;
  } allocation_t;

  // pseudo-LRU tree of one set: the root points at a pair of ways (0 and 1, or 2 and 3),
  // each pair node at one of its ways; a bit is unknown until an allocation sets it
  class lru_model;
    bit root;
    bit node [2];
    bit root_known;
    bit node_known [2];

    function new();
      forget();
    endfunction

    function void forget();
      root_known = 1'b0;
      node_known[0] = 1'b0;
      node_known[1] = 1'b0;
    endfunction

    function int victim();
      if (!root_known || !node_known[root])
        return -1;
      return 2 * int'(root) + int'(node[root]);
    endfunction

    function void update(int way);
      root = (way < 2);
      root_known = 1'b1;
      node[way / 2] = (way % 2 == 0);
      node_known[way / 2] = 1'b1;
    endfunction
  endclass

  // tags of the running view, saved contexts and the shared line states,
  // driven by the groups in the order they leave and by the requests seen
  class cache_model;

    int running;
    bit valid [LINES];
    logic [TAG_BITS-1:0] tag [LINES];
    int owner [LINES];
    logic [11:0] pointer;
    logic [31:0] suspect;

    bit saved [VIEWS];
    bit saved_valid [VIEWS][LINES];
    logic [TAG_BITS-1:0] saved_tag [VIEWS][LINES];
    logic [11:0] saved_pointer [VIEWS];
    logic [31:0] saved_suspect [VIEWS];

    // injected errors: 0 none, 1 single, 2 double
    int tag_armed;
    int state_armed;
    int tag_error [VIEWS];
    int state_error [VIEWS];

    request_t requests [$];
    allocation_t allocations_made [$];
    int corrected;
    int uncorrectable;
    int saves;

    function new();
      reset();
    endfunction

    function void reset();
      running = -1;
      pointer = '0;
      suspect = '0;
      for (int l = 0; l < LINES; l++) begin
        valid[l] = 1'b0;
        tag[l] = '0;
        owner[l] = -1;
      end
      for (int v = 0; v < VIEWS; v++) begin
        saved[v] = 1'b0;
        saved_pointer[v] = '0;
        saved_suspect[v] = '0;
        tag_error[v] = 0;
        state_error[v] = 0;
        for (int l = 0; l < LINES; l++) begin
          saved_valid[v][l] = 1'b0;
          saved_tag[v][l] = '0;
        end
      end
      tag_armed = 0;
      state_armed = 0;
      requests.delete();
      allocations_made.delete();
      corrected = 0;
      uncorrectable = 0;
      saves = 0;
    endfunction

    // first group of a tile; returns 1 when the context was swapped
    function bit begin_tile(int view, bit frame_start);
      bit swapped;
      swapped = (view != running);
      if (swapped) begin
        if (running >= 0) begin
          saved[running] = 1'b1;
          saved_pointer[running] = pointer;
          saved_suspect[running] = suspect;
          for (int l = 0; l < LINES; l++) begin
            saved_valid[running][l] = valid[l];
            saved_tag[running][l] = tag[l];
          end
          tag_error[running] = tag_armed;
          state_error[running] = state_armed;
          tag_armed = 0;
          state_armed = 0;
          saves++;
        end
        suspect = '0;
        if (saved[view]) begin
          for (int l = 0; l < LINES; l++) begin
            valid[l] = saved_valid[view][l] && owner[l] == view;
            tag[l] = saved_tag[view][l];
          end
          pointer = saved_pointer[view];
          suspect = saved_suspect[view];
          if (!frame_start) begin
            if (tag_error[view] == 1)
              corrected++;
            if (state_error[view] == 1)
              corrected++;
            if (tag_error[view] == 2) begin
              uncorrectable++;
              suspect = '1;
            end
            if (state_error[view] == 2) begin
              uncorrectable++;
              pointer = '0;
            end
          end
          tag_error[view] = 0;
          state_error[view] = 0;
        end else begin
          for (int l = 0; l < LINES; l++)
            valid[l] = 1'b0;
          pointer = '0;
        end
        running = view;
      end
      if (frame_start) begin
        for (int l = 0; l < LINES; l++)
          valid[l] = 1'b0;
        pointer = '0;
        suspect = '0;
      end
      return swapped;
    endfunction

    function bit requested(int view, logic [15:0] block);
      for (int i = 0; i < requests.size() && i < LANES; i++)
        if (requests[i].view == view && requests[i].block == block)
          return 1'b1;
      return 1'b0;
    endfunction

    // a row restored from a double error holds four invalid entries; which row
    // that was shows at the first lookup that finds a valid entry in it
    function int find(int view, logic [15:0] block);
      for (int way = 0; way < WAYS; way++) begin
        logic [6:0] line;
        line = line_of(block, way);
        if (valid[line] && tag[line] == tag_of(block) && owner[line] == view) begin
          if (suspect[line[6:2]]) begin
            if (requested(view, block)) begin
              for (int j = 0; j < WAYS; j++)
                valid[{line[6:2], 2'(j)}] = 1'b0;
              suspect = '0;
              return -1;
            end
            suspect[line[6:2]] = 1'b0;
          end
          return int'(line);
        end
      end
      return -1;
    endfunction

    // lines of one group, taking the requests it made from the link in order
    function string lookup(int view, logic [15:0] blocks [LANES], logic [LANES-1:0] mask,
                           output logic [6:0] lines [LANES], output int allocations);
      bit need [LANES];
      allocations = 0;
      for (int l = 0; l < LANES; l++) begin
        need[l] = mask[l];
        lines[l] = '0;
      end
      forever begin
        int first;
        request_t request;
        first = -1;
        for (int l = 0; l < LANES; l++) begin
          if (need[l]) begin
            int hit;
            hit = find(view, blocks[l]);
            if (hit >= 0) begin
              lines[l] = 7'(hit);
              need[l] = 1'b0;
            end else if (first < 0) begin
              first = l;
            end
          end
        end
        if (first < 0)
          break;
        if (requests.size() == 0)
          return $sformatf("lane %0d of view %0d misses on block %04h but no request was sent", first, view, blocks[first]);
        request = requests.pop_front();
        if (request.view != view || request.block != blocks[first])
          return $sformatf("lane %0d expects a request for view %0d block %04h, the link sent view %0d block %04h",
                           first, view, blocks[first], request.view, request.block);
        if (request.line[6:2] != row_of(blocks[first]))
          return $sformatf("request for block %04h names line %0d outside its set", request.block, request.line);
        for (int l = 0; l < LANES; l++)
          if (mask[l] && !need[l] && lines[l] == request.line)
            return $sformatf("line %0d is allocated while lane %0d of the group hits it", request.line, l);
        begin
          allocation_t made;
          made.line = request.line;
          made.cycle = request.cycle;
          made.held = '0;
          for (int l = 0; l < LANES; l++)
            if (mask[l] && !need[l] && lines[l][6:2] == request.line[6:2])
              made.held[lines[l][1:0]] = 1'b1;
          allocations_made.push_back(made);
        end
        valid[request.line] = 1'b1;
        tag[request.line] = tag_of(request.block);
        owner[request.line] = view;
        allocations++;
      end
      return "";
    endfunction

  endclass

endpackage
