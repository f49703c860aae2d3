`timescale 1ns / 1ps

package rxe_model_pkg;

  localparam int SOCKETS = 64;
  localparam int MAX_LENGTH = 9600;
  localparam int MAX_READS = 64;
  localparam int MAX_RESPONSES_PER_ID = 127;
  localparam int ENABLE_GRACE = 32;
  localparam int START_SPACING = 8;
  localparam int HEADER_TO_START = 3;
  localparam int START_TO_ADDRESS = 3;
  localparam bit [23:0] ID_TAG = 24'h525845;

  localparam bit [63:0] FILL_AREA = 64'h0000_0000;
  localparam bit [63:0] COMP_AREA = 64'h0000_8000;
  localparam bit [63:0] POISON_AREA = 64'h0004_0000;
  localparam bit [63:0] FRAME_AREA = 64'h0010_0000;
  localparam int REGION_SHIFT = 24;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_DROPPED = 12'h008;
  localparam bit [11:0] REG_TRUNCATED = 12'h00C;
  localparam bit [11:0] REG_KEEP_ERRORS = 12'h010;
  localparam bit [11:0] REG_ERROR_STATUS = 12'h014;
  localparam bit [11:0] REG_ENABLE_LO = 12'h020;
  localparam bit [11:0] REG_ENABLE_HI = 12'h024;
  localparam bit [11:0] REG_BUSY_LO = 12'h028;
  localparam bit [11:0] REG_BUSY_HI = 12'h02C;
  localparam bit [11:0] REG_READ_ERROR_LO = 12'h030;
  localparam bit [11:0] REG_READ_ERROR_HI = 12'h034;
  localparam bit [11:0] REG_WINDOW = 12'h100;
  localparam bit [11:0] REG_COMMAND = 12'h120;

  typedef enum int {
    PACKET_WAITING,
    PACKET_POSTED,
    PACKET_DROPPED,
    PACKET_ABANDONED
  } packet_state_t;

  typedef enum int {
    FRAME_FREE,
    FRAME_RING,
    FRAME_LOST
  } frame_state_t;

  typedef enum int {
    KEEP_CLEAN,
    KEEP_MIDDLE,
    KEEP_HOLE,
    KEEP_ZERO
  } keep_mode_t;

  typedef enum int {
    PLACE_RANDOM,
    PLACE_PAGE_START,
    PLACE_PAGE_END
  } placement_t;

  class rxe_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      bit [63:0] value;
      if (n <= 1)
        return 0;
      value = next();
      return int'({1'b0, value[62:0]} % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      if (permille <= 0)
        return 0;
      if (permille >= 1000)
        return 1;
      return below(1000) < permille;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[64 * i +: 64] = next();
      return value;
    endfunction

    function bit [255:0] word();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class rxe_config;
    bit [63:0] fill_base;
    bit [63:0] comp_base;
    int fill_log2;
    int comp_log2;
    int frame_code;
    int headroom;
    int watermark;
    bit [255:0] spare;

    function bit [255:0] pack();
      bit [255:0] word = spare;
      word[63:0] = fill_base;
      word[127:64] = comp_base;
      word[131:128] = 4'(fill_log2);
      word[139:136] = 4'(comp_log2);
      word[145:144] = 2'(frame_code);
      word[171:160] = 12'(headroom);
      word[180:176] = 5'(watermark);
      return word;
    endfunction

    function int frame_size();
      return 512 << frame_code;
    endfunction
  endclass

  typedef class rxe_frame;

  class rxe_error_token;
    bit resolved;
  endclass

  class rxe_rings;
    int socket;
    bit [63:0] region;
    rxe_config cfg;
    bit [63:0] fill_base;
    bit [63:0] comp_base;
    int fill_entries;
    int comp_entries;
    int frame_size;
    int frame_log2;
    int headroom;
    rxe_frame frames[];
    bit retired;
  endclass

  class rxe_frame;
    bit [63:0] base;
    rxe_rings rings;
    frame_state_t state;
    int fill_seq;
    bit delivered;
    int open_bursts;
    longint last_b_cycle;
    bit write_error;
    int master;
    int lane;
    longint first_aw_cycle;
    bit pending_counted;
    rxe_error_token tokens[$];
  endclass

  class rxe_packet;
    int serial;
    int arrival;
    int socket;
    int length;
    int beats;
    bit keep_error;
    bit [511:0] data[];
    bit [63:0] keep[];
    bit [5:0] user[];
    longint arrival_cycle;
    packet_state_t state;
    bit must_place;
    int frames_used;
    int fill_seqs[$];
    bit keep_error_late;
    int lane;
    longint first_aw_cycle;

    function int placed_length();
      return length > MAX_LENGTH ? MAX_LENGTH : length;
    endfunction

    function bit [7:0] byte_at(int index);
      return data[index >> 6][8 * (index & 63) +: 8];
    endfunction
  endclass

  class rxe_entry;
    bit [127:0] descriptor;
    int write_serial;
    int master;
    longint aw_cycle;
  endclass

  class rxe_socket;
    int index;
    rxe_rings rings;
    bit enabled;
    longint disable_cycle;
    bit strict;
    bit read_error;

    rxe_frame pool[$];
    rxe_frame fill_order[$];
    int produced;
    int returned;
    int give_budget;
    bit doorbell_queued;

    int consumed;
    rxe_entry entries[int];
    bit take_queued;
    longint take_ready_cycle;
    int take_interval;
    rxe_packet pending[$];
    rxe_packet current;
    rxe_entry current_entries[$];
    rxe_frame current_frames[$];
    bit out_of_step;

    int reads_open;
    int read_count;
    int consumer_low;
    int consumer_high;
    longint enable_done_cycle;
    longint doorbell_cycles[$];
    int doorbell_values[$];
    int frames_posted;
  endclass

  class rxe_burst;
    int master;
    int id;
    int serial;
    bit [63:0] addr;
    int len;
    longint aw_cycle;
    longint first_valid_cycle;
    int beats_done;
    longint ready_cycle;
    bit completion;
    rxe_frame frame;
    rxe_rings rings;
    int socket;
    rxe_error_token token;
  endclass

  class rxe_model;
    rxe_random rng;
    int lanes;
    longint cycle;
    int errors;
    int error_limit;
    string first_error;
    bit capture;
    string captured[$];

    bit [511:0] memory[bit [63:0]];
    bit [63:0] written[bit [63:0]];
    rxe_rings regions[bit [63:0]];
    bit [63:0] host_top;
    int region_count;
    placement_t placement;
    bit junk_low_bits;
    bit junk_spare_bits;

    rxe_socket sockets[SOCKETS];
    int take_queue[$];
    int doorbell_queue[$];
    int take_permille;

    int packet_serial;
    int arrivals;
    int packets_posted;
    int frames_posted;
    int dropped;
    int truncated;
    int keep_min;
    int keep_max;
    bit bresp_lost_possible;

    int completion_serial;
    int post_order[2][int];
    int write_owner[int];

    int reads_open;
    int socket_open[SOCKETS];
    int socket_delivered[SOCKETS];
    int pending_descriptors;
    int peak_pending;

    // packets since the last core reset, in arrival order, until their lane is judged
    rxe_packet rotation[$];
    int rotation_count;
    int rotation_checked;
    longint lane_arrival[8];
    longint spacing_margin;

    bit [255:0] window;
    bit [63:0] enable_bits;
    // kept across core resets, so that it only ever widens
    bit [63:0] ever_enabled;
    bit [63:0] read_error_bits;

    function new(bit [63:0] seed);
      rng = new(seed);
      lanes = 4;
      error_limit = 40;
      host_top = {rng.next()[63:40], 40'h0};
      placement = PLACE_RANDOM;
      take_permille = 1000;
      spacing_margin = 64'h7FFF_FFFF;
      foreach (lane_arrival[i])
        lane_arrival[i] = -1;
      for (int s = 0; s < SOCKETS; s++) begin
        sockets[s] = new();
        sockets[s].index = s;
        sockets[s].give_budget = -1;
      end
    endfunction

    // while capture is set, a fault that a test provokes on purpose is kept for the test to judge
    function void fail(string message);
      if (capture) begin
        captured.push_back(message);
        return;
      end
      errors++;
      if (errors == 1)
        first_error = message;
      if (errors <= error_limit)
        $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
      if (errors == error_limit)
        $display("ERROR further errors are counted but not printed");
    endfunction

    // host memory

    function bit [63:0] read_entry(bit [63:0] address);
      bit [63:0] line = address >> 6;
      if (!memory.exists(line))
        return 64'h0;
      return memory[line][64 * int'(address[5:3]) +: 64];
    endfunction

    function void write_entry(bit [63:0] address, bit [63:0] value);
      bit [63:0] line = address >> 6;
      bit [511:0] data = memory.exists(line) ? memory[line] : 512'h0;
      data[64 * int'(address[5:3]) +: 64] = value;
      memory[line] = data;
    endfunction

    function bit [7:0] memory_byte(bit [63:0] address);
      bit [63:0] line = address >> 6;
      if (!memory.exists(line))
        return 8'h0;
      return memory[line][8 * int'(address[5:0]) +: 8];
    endfunction

    function bit written_byte(bit [63:0] address);
      bit [63:0] line = address >> 6;
      if (!written.exists(line))
        return 0;
      return written[line][int'(address[5:0])];
    endfunction

    function rxe_rings find_rings(bit [63:0] address);
      bit [63:0] key = address >> REGION_SHIFT;
      if (!regions.exists(key))
        return null;
      return regions[key];
    endfunction

    function rxe_frame find_frame(bit [63:0] address);
      rxe_rings rings = find_rings(address);
      bit [63:0] offset;
      bit [63:0] index;
      int count;
      if (rings == null)
        return null;
      offset = address - rings.region;
      if (offset < FRAME_AREA)
        return null;
      index = (offset - FRAME_AREA) >> rings.frame_log2;
      count = rings.frames.size();
      if (index >= 64'(count))
        return null;
      count = int'(index);
      return rings.frames[count];
    endfunction

    // socket configuration

    function rxe_config random_config(int frame_code, int headroom, int fill_log2, int comp_log2,
                                      int watermark);
      rxe_config cfg = new();
      cfg.frame_code = frame_code;
      cfg.headroom = headroom;
      cfg.fill_log2 = fill_log2;
      cfg.comp_log2 = comp_log2;
      cfg.watermark = watermark;
      cfg.spare = junk_spare_bits ? rng.word() : 256'h0;
      return cfg;
    endfunction

    function rxe_rings prepare_rings(int socket, rxe_config cfg);
      rxe_rings rings = new();
      int fill_bytes = 8 << cfg.fill_log2;
      int comp_bytes = 16 << cfg.comp_log2;
      bit [63:0] fill_offset;
      bit [63:0] comp_offset;
      int limit;
      int pool;

      rings.socket = socket;
      rings.cfg = cfg;
      rings.region = host_top + (64'(region_count) << REGION_SHIFT);
      region_count++;

      case (placement)
        PLACE_PAGE_START: begin
          fill_offset = 64'h1000 * 64'(rng.below(2));
          comp_offset = COMP_AREA + 64'h1000 * 64'(rng.below(4));
        end
        PLACE_PAGE_END: begin
          fill_offset = 64'h2000 - 64'(fill_bytes);
          comp_offset = COMP_AREA + 64'h4000 - 64'(comp_bytes);
        end
        default: begin
          fill_offset = 64'h40 * 64'(rng.below((16384 - fill_bytes) / 64 + 1));
          comp_offset = COMP_AREA + 64'h40 * 64'(rng.below((32768 - comp_bytes) / 64 + 1));
        end
      endcase

      rings.fill_base = rings.region + FILL_AREA + fill_offset;
      rings.comp_base = rings.region + comp_offset;
      rings.fill_entries = 1 << cfg.fill_log2;
      rings.comp_entries = 1 << cfg.comp_log2;
      rings.frame_size = cfg.frame_size();
      rings.frame_log2 = 9 + cfg.frame_code;
      rings.headroom = cfg.headroom;
      cfg.fill_base = rings.fill_base | (junk_low_bits ? 64'(rng.below(64)) : 64'h0);
      cfg.comp_base = rings.comp_base | (junk_low_bits ? 64'(rng.below(64)) : 64'h0);

      limit = rings.comp_entries < rings.fill_entries - 1 ? rings.comp_entries : rings.fill_entries - 1;
      pool = limit + 8;
      rings.frames = new[pool];
      for (int i = 0; i < pool; i++) begin
        rxe_frame frame = new();
        frame.base = rings.region + FRAME_AREA + (64'(i) << rings.frame_log2);
        frame.rings = rings;
        frame.state = FRAME_FREE;
        rings.frames[i] = frame;
      end
      return rings;
    endfunction

    function bit [63:0] poison_entry(rxe_rings rings);
      return rings.region + POISON_AREA + (64'(rng.below(64)) << 12) + 64'(rng.below(4096));
    endfunction

    function void activate_rings(int socket, rxe_rings rings);
      rxe_socket sock = sockets[socket];
      if (sock.current != null) begin
        fail($sformatf("socket %0d recommitted with a packet of %0d descriptors not complete", socket,
                       sock.current_entries.size()));
        sock.current = null;
      end
      if (sock.entries.size() != 0)
        fail($sformatf("socket %0d recommitted with %0d completion entries not taken", socket,
                       sock.entries.size()));
      if (sock.rings != null)
        sock.rings.retired = 1;
      regions[rings.region >> REGION_SHIFT] = rings;
      sock.rings = rings;
      sock.pool.delete();
      foreach (rings.frames[i])
        sock.pool.push_back(rings.frames[i]);
      sock.fill_order.delete();
      sock.entries.delete();
      sock.current_entries.delete();
      sock.current_frames.delete();
      sock.produced = 0;
      sock.returned = 0;
      sock.consumed = 0;
      sock.reads_open = 0;
      sock.consumer_low = 0;
      sock.consumer_high = 0;
      sock.doorbell_cycles.delete();
      sock.doorbell_values.delete();
      sock.out_of_step = 0;
      sock.give_budget = -1;
      for (int i = 0; i < rings.fill_entries; i++)
        write_entry(rings.fill_base + 64'(8 * i), poison_entry(rings));
    endfunction

    function int give_limit(rxe_socket sock);
      int comp = sock.rings.comp_entries;
      int fill = sock.rings.fill_entries - 1;
      return comp < fill ? comp : fill;
    endfunction

    function void give_frames(int socket);
      rxe_socket sock = sockets[socket];
      rxe_rings rings = sock.rings;
      int given = 0;
      if (rings == null || !sock.enabled)
        return;
      while (sock.produced - sock.returned < give_limit(sock) && sock.pool.size() != 0 &&
             sock.give_budget != 0) begin
        rxe_frame frame = rng.chance(500) ? sock.pool.pop_front() : sock.pool.pop_back();
        bit [63:0] junk = junk_low_bits ? 64'(rng.below(rings.frame_size)) : 64'h0;
        int slot = sock.produced % rings.fill_entries;
        write_entry(rings.fill_base + 64'(8 * slot), frame.base | junk);
        frame.state = FRAME_RING;
        frame.fill_seq = sock.produced;
        frame.delivered = 0;
        frame.open_bursts = 0;
        frame.last_b_cycle = -1;
        frame.write_error = 0;
        frame.master = -1;
        frame.lane = -1;
        frame.first_aw_cycle = -1;
        frame.pending_counted = 0;
        frame.tokens.delete();
        sock.fill_order.push_back(frame);
        sock.produced++;
        if (sock.give_budget > 0)
          sock.give_budget--;
        given++;
      end
      if (given != 0 && !sock.doorbell_queued) begin
        sock.doorbell_queued = 1;
        doorbell_queue.push_back(socket);
      end
    endfunction

    function void ring_doorbell(int socket);
      if (!sockets[socket].doorbell_queued) begin
        sockets[socket].doorbell_queued = 1;
        doorbell_queue.push_back(socket);
      end
    endfunction

    function bit [15:0] doorbell_value(int socket);
      sockets[socket].doorbell_queued = 0;
      return {6'(socket), 10'(sockets[socket].produced)};
    endfunction

    // doorbells are kept as absolute producer counts, so that the consumer index can be bounded
    function void doorbell_accepted(bit [15:0] value);
      rxe_socket sock = sockets[int'(value[15:10])];
      if (!sock.enabled || sock.rings == null)
        return;
      while (sock.doorbell_cycles.size() > 1 && sock.doorbell_cycles[1] + 16 <= cycle) begin
        void'(sock.doorbell_cycles.pop_front());
        void'(sock.doorbell_values.pop_front());
      end
      sock.doorbell_cycles.push_back(cycle);
      sock.doorbell_values.push_back(sock.produced - ((sock.produced - int'(value[9:0])) & 1023));
    endfunction

    function void enable_completed(int socket, longint when);
      sockets[socket].enable_done_cycle = when;
    endfunction

    // packet generation

    function rxe_packet new_packet(int socket, int length, keep_mode_t mode);
      rxe_packet packet = new();
      int last_bytes;
      packet.serial = packet_serial++;
      packet.arrival = -1;
      packet.socket = socket;

      if (mode == KEEP_MIDDLE && length <= 64)
        length = 65;
      if (mode == KEEP_HOLE && (length - 1) % 64 == 0)
        length++;
      if (mode == KEEP_ZERO)
        length = ((length + 63) / 64) * 64;
      packet.length = length;
      packet.beats = (length + 63) / 64;
      packet.keep_error = mode != KEEP_CLEAN;
      packet.data = new[packet.beats];
      packet.keep = new[packet.beats];
      packet.user = new[packet.beats];

      for (int k = 0; k < packet.beats; k++) begin
        packet.data[k] = rng.wide();
        packet.keep[k] = '1;
        packet.user[k] = k == 0 ? 6'(socket) : 6'(rng.below(64));
      end
      packet.data[0][7:0] = 8'(packet.serial);

      last_bytes = length - 64 * (packet.beats - 1);
      packet.keep[packet.beats - 1] = last_bytes == 64 ? '1 : (64'h1 << last_bytes) - 64'h1;
      case (mode)
        KEEP_MIDDLE: begin
          int k = rng.below(packet.beats - 1);
          packet.keep[k][rng.below(64)] = 1'b0;
          packet.keep_error_late = 64 * k >= MAX_LENGTH;
        end
        KEEP_HOLE: packet.keep[packet.beats - 1][rng.below(last_bytes - 1)] = 1'b0;
        KEEP_ZERO: packet.keep[packet.beats - 1] = '0;
        default: ;
      endcase
      if (mode == KEEP_HOLE || mode == KEEP_ZERO)
        packet.keep_error_late = 64 * (packet.beats - 1) >= MAX_LENGTH;
      return packet;
    endfunction

    function void packet_arrived(rxe_packet packet, longint when);
      rxe_socket sock = sockets[packet.socket];
      packet.arrival = arrivals++;
      packet.arrival_cycle = when;
      packet.state = PACKET_WAITING;
      packet.must_place = sock.strict && sock.enabled;
      packet.lane = -1;
      packet.first_aw_cycle = -1;
      sock.pending.push_back(packet);
      rotation.push_back(packet);
    endfunction

    function int frame_room(rxe_rings rings);
      return rings.frame_size - rings.headroom;
    endfunction

    function int frames_needed(rxe_packet packet, rxe_rings rings);
      int length = packet.placed_length();
      int room = frame_room(rings);
      if (length <= room)
        return 1;
      return 1 + (length - room + rings.frame_size - 1) / rings.frame_size;
    endfunction

    function int frame_offset(rxe_packet packet, rxe_rings rings, int index);
      return index == 0 ? 0 : frame_room(rings) + (index - 1) * rings.frame_size;
    endfunction

    function int frame_length(rxe_packet packet, rxe_rings rings, int index);
      int remaining = packet.placed_length() - frame_offset(packet, rings, index);
      int capacity = index == 0 ? frame_room(rings) : rings.frame_size;
      return remaining < capacity ? remaining : capacity;
    endfunction

    function bit bytes_match(rxe_packet packet, int offset, bit [63:0] address, int length);
      bit [63:0] line = 64'hFFFF_FFFF_FFFF_FFFF;
      bit [511:0] data;
      for (int i = 0; i < length; i++) begin
        bit [63:0] here = address + 64'(i);
        if ((here >> 6) != line) begin
          line = here >> 6;
          data = memory.exists(line) ? memory[line] : 512'h0;
        end
        if (data[8 * int'(here[5:0]) +: 8] != packet.byte_at(offset + i))
          return 0;
      end
      return 1;
    endfunction

    function string first_difference(rxe_packet packet, int offset, bit [63:0] address, int length);
      for (int i = 0; i < length; i++) begin
        bit [7:0] seen = memory_byte(address + 64'(i));
        if (seen != packet.byte_at(offset + i))
          return $sformatf("byte %0d of the packet at %h is %h, expected %h", offset + i, address + 64'(i), seen,
                           packet.byte_at(offset + i));
      end
      return "no difference";
    endfunction

    function string describe(rxe_packet packet);
      return $sformatf("packet %0d (socket %0d, %0d bytes, accepted at cycle %0d)", packet.arrival, packet.socket,
                       packet.length, packet.arrival_cycle);
    endfunction

    function void resolve_dropped(rxe_packet packet);
      packet.state = PACKET_DROPPED;
      dropped++;
      if (packet.keep_error)
        keep_max++;
      if (packet.must_place)
        fail($sformatf("%s was dropped although its socket was enabled and held frames", describe(packet)));
    endfunction

    // write channel events

    function void data_address(rxe_burst burst);
      bit [63:0] start = burst.addr;
      bit [63:0] last = (start & ~64'h3F) + 64'(64 * burst.len + 63);
      rxe_frame frame;

      if (burst.id >= lanes)
        fail($sformatf("master %0d data burst with awid %0d, lanes are 0 to %0d", burst.master, burst.id, lanes - 1));
      if (burst.len > 7)
        fail($sformatf("master %0d data burst at %h with awlen %0d", burst.master, start, burst.len));
      if ((start >> 12) != (last >> 12))
        fail($sformatf("master %0d burst %h awlen %0d crosses a 4 KB boundary", burst.master, start, burst.len));

      frame = find_frame(start);
      if (frame == null) begin
        fail($sformatf("master %0d data burst at %h is outside every frame", burst.master, start));
        return;
      end
      if (frame.rings.retired)
        fail($sformatf("master %0d data burst at %h into a frame of socket %0d's retired configuration",
                       burst.master, start, frame.rings.socket));
      else if (frame.state != FRAME_RING || !frame.delivered)
        fail($sformatf("master %0d data burst at %h into frame %h of socket %0d that the block does not own",
                       burst.master, start, frame.base, frame.rings.socket));
      if ((last & ~(64'(frame.rings.frame_size) - 64'h1)) != frame.base)
        fail($sformatf("master %0d burst %h awlen %0d crosses the end of frame %h", burst.master, start, burst.len,
                       frame.base));
      if (frame.master >= 0 && (frame.master != burst.master || frame.lane != burst.id))
        fail($sformatf("frame %h written through master %0d id %0d and master %0d id %0d", frame.base,
                       frame.master, frame.lane, burst.master, burst.id));
      frame.master = burst.master;
      frame.lane = burst.id;
      if (frame.first_aw_cycle < 0)
        frame.first_aw_cycle = burst.first_valid_cycle;
      frame.open_bursts++;
      if (!frame.pending_counted) begin
        frame.pending_counted = 1;
        pending_descriptors++;
        if (pending_descriptors > peak_pending)
          peak_pending = pending_descriptors;
      end
      burst.frame = frame;
      burst.socket = frame.rings.socket;
      socket_open[burst.socket]++;
    endfunction

    function void completion_address(rxe_burst burst);
      rxe_rings rings = find_rings(burst.addr);
      bit [63:0] group = burst.addr & ~64'h3F;
      if (burst.len != 0)
        fail($sformatf("master %0d completion write at %h with awlen %0d", burst.master, burst.addr, burst.len));
      if (burst.addr[3:0] != 0)
        fail($sformatf("master %0d completion write at %h is not entry aligned", burst.master, burst.addr));
      if (rings == null) begin
        fail($sformatf("master %0d completion write at %h is outside every ring", burst.master, burst.addr));
        return;
      end
      if (rings.retired) begin
        fail($sformatf("master %0d completion write at %h into socket %0d's retired ring", burst.master, burst.addr,
                       rings.socket));
        return;
      end
      if (group < (rings.comp_base & ~64'h3F) || group >= rings.comp_base + 64'(16 * rings.comp_entries)) begin
        fail($sformatf("master %0d completion write at %h is outside socket %0d's completion ring %h", burst.master,
                       burst.addr, rings.socket, rings.comp_base));
        return;
      end
      burst.rings = rings;
      burst.socket = rings.socket;
      burst.serial = completion_serial++;
      socket_open[burst.socket]++;
    endfunction

    function void data_beat(rxe_burst burst, int beat, bit [511:0] data, bit [63:0] strobes);
      bit [63:0] line = (burst.addr >> 6) + 64'(beat);
      bit [63:0] mask;
      bit [511:0] merged;

      if (strobes == 0)
        fail($sformatf("master %0d data beat %0d at %h has no strobes", burst.master, beat, line << 6));
      if (beat == 0 && burst.addr[5:0] != 0 && (strobes & ((64'h1 << burst.addr[5:0]) - 64'h1)) != 0)
        fail($sformatf("master %0d first beat at %h strobes bytes below its address", burst.master, burst.addr));
      if (burst.frame == null)
        return;

      mask = written.exists(line) ? written[line] : 64'h0;
      if ((mask & strobes) != 0)
        fail($sformatf("master %0d writes bytes %h of line %h a second time", burst.master, mask & strobes, line << 6));
      merged = memory.exists(line) ? memory[line] : 512'h0;
      for (int i = 0; i < 64; i++)
        if (strobes[i])
          merged[8 * i +: 8] = data[8 * i +: 8];
      memory[line] = merged;
      written[line] = mask | strobes;
    endfunction

    function void completion_beat(rxe_burst burst, bit [511:0] data, bit [63:0] strobes);
      rxe_rings rings = burst.rings;
      bit [63:0] group = burst.addr & ~64'h3F;
      int first = -1;
      int last = -1;
      if (rings == null)
        return;

      for (int j = 0; j < 4; j++) begin
        bit [15:0] chunk = strobes[16 * j +: 16];
        if (chunk != 16'h0 && chunk != 16'hFFFF)
          fail($sformatf("completion write at %h has partial entry strobes %h", burst.addr, strobes));
        if (chunk != 0) begin
          if (first < 0)
            first = j;
          else if (last != j - 1)
            fail($sformatf("completion write at %h strobes entries that are not consecutive (%h)", burst.addr,
                           strobes));
          last = j;
        end
      end
      if (first < 0) begin
        fail($sformatf("completion write at %h has no strobes", burst.addr));
        return;
      end
      if (64'(16 * first) < 64'(burst.addr[5:0]))
        fail($sformatf("completion write at %h strobes an entry below its address", burst.addr));

      for (int j = first; j <= last; j++) begin
        bit [63:0] address = group + 64'(16 * j);
        bit [63:0] offset = address - rings.comp_base;
        if (address < rings.comp_base || offset >= 64'(16 * rings.comp_entries))
          fail($sformatf("completion write at %h strobes entry %h outside socket %0d's ring", burst.addr, address,
                         rings.socket));
        else
          completion_entry(rings, int'(offset >> 4), data[128 * j +: 128], burst);
      end
    endfunction

    function void completion_entry(rxe_rings rings, int index, bit [127:0] descriptor, rxe_burst burst);
      rxe_socket sock = sockets[rings.socket];
      int size = rings.comp_entries;
      int position = sock.consumed + (index - sock.consumed % size + size) % size;
      bit phase = ((position / size) % 2) == 0;
      rxe_entry entry;
      rxe_frame frame;

      if (descriptor[127] != phase)
        fail($sformatf("socket %0d entry %0d written with phase %0d while software takes entry %0d (pass phase %0d)",
                       rings.socket, index, descriptor[127], sock.consumed, phase));
      if (sock.entries.exists(position))
        fail($sformatf("socket %0d completion entry %0d overwritten before software took it", rings.socket, index));

      entry = new();
      entry.descriptor = descriptor;
      entry.write_serial = burst.serial;
      entry.master = burst.master;
      entry.aw_cycle = burst.first_valid_cycle;
      sock.entries[position] = entry;
      if (!sock.take_queued) begin
        sock.take_queued = 1;
        take_queue.push_back(rings.socket);
      end

      frame = find_frame(descriptor[63:0]);
      if (frame != null && frame.pending_counted) begin
        frame.pending_counted = 0;
        pending_descriptors--;
      end
    endfunction

    function void data_response(rxe_burst burst, bit [1:0] resp, longint when);
      rxe_frame frame = burst.frame;
      socket_delivered[burst.socket]++;
      if (frame == null)
        return;
      frame.open_bursts--;
      frame.last_b_cycle = when;
      if (resp[1]) begin
        frame.write_error = 1;
        if (burst.token != null)
          frame.tokens.push_back(burst.token);
      end
    endfunction

    function void completion_response(rxe_burst burst);
      socket_delivered[burst.socket]++;
    endfunction

    // refill reads

    function rxe_rings read_address(bit [63:0] address, longint when);
      rxe_rings rings = find_rings(address);
      rxe_socket sock;
      int group;
      int groups;

      if (address[5:0] != 0)
        fail($sformatf("refill read at %h is not 64-byte aligned", address));
      if (rings == null) begin
        fail($sformatf("refill read at %h is outside every fill ring", address));
        return null;
      end
      sock = sockets[rings.socket];
      if (rings.retired || rings != sock.rings) begin
        fail($sformatf("refill read at %h from socket %0d's retired ring", address, rings.socket));
        return null;
      end
      if (address < rings.fill_base || address >= rings.fill_base + 64'(8 * rings.fill_entries)) begin
        fail($sformatf("refill read at %h is outside socket %0d's fill ring %h", address, rings.socket,
                       rings.fill_base));
        return null;
      end
      if (!sock.enabled && when > sock.disable_cycle + longint'(ENABLE_GRACE))
        fail($sformatf("refill read at %h for socket %0d, disabled since cycle %0d", address, rings.socket,
                       sock.disable_cycle));
      if (rings.cfg.watermark == 0)
        fail($sformatf("refill read for socket %0d whose watermark is 0", rings.socket));
      if (sock.reads_open >= 2)
        fail($sformatf("third refill read in flight for socket %0d", rings.socket));
      if (reads_open >= MAX_READS)
        fail($sformatf("refill read beyond %0d in flight", MAX_READS));

      groups = rings.fill_entries / 8;
      group = int'((address - rings.fill_base) >> 6);
      check_consumer(sock, group, groups, when);
      sock.reads_open++;
      sock.read_count++;
      reads_open++;
      socket_open[rings.socket]++;
      return rings;
    endfunction

    // the read must be of the group that holds the consumer index, and take at least one produced entry
    function void check_consumer(rxe_socket sock, int group, int groups, longint when);
      int produced_low = 0;
      int produced_high = 0;
      int first = -1;
      int last = -1;
      int low;
      int high;
      foreach (sock.doorbell_cycles[i]) begin
        produced_high = sock.doorbell_values[i];
        if (sock.doorbell_cycles[i] + 16 <= when && sock.doorbell_cycles[i] > sock.enable_done_cycle)
          produced_low = sock.doorbell_values[i];
      end
      for (int g = sock.consumer_low / 8; g <= sock.consumer_high / 8; g++)
        if (g % groups == group) begin
          if (first < 0)
            first = g;
          last = g;
        end
      if (first < 0) begin
        fail($sformatf("socket %0d refill read of group %0d while its consumer index is %0d to %0d", sock.index, group,
                       sock.consumer_low, sock.consumer_high));
        return;
      end
      low = sock.consumer_low > 8 * first ? sock.consumer_low : 8 * first;
      high = sock.consumer_high < 8 * last + 7 ? sock.consumer_high : 8 * last + 7;
      if (produced_high <= low)
        fail($sformatf("socket %0d refill read with no unread entry: consumer index at least %0d, producer at most %0d",
                       sock.index, low, produced_high));
      sock.consumer_low = low + (produced_low - low < 1 ? 1 : produced_low - low < 8 * first + 8 - low ?
                                 produced_low - low : 8 * first + 8 - low);
      sock.consumer_high = high + (produced_high - high < 1 ? 1 : produced_high - high < 8 * last + 8 - high ?
                                   produced_high - high : 8 * last + 8 - high);
    endfunction

    function void read_response(rxe_rings rings, bit [511:0] data, bit error, longint when);
      rxe_socket sock = sockets[rings.socket];
      sock.reads_open--;
      reads_open--;
      socket_delivered[rings.socket]++;
      if (rings.retired)
        return;
      for (int i = 0; i < 8; i++) begin
        rxe_frame frame = find_frame(data[64 * i +: 64]);
        if (frame != null && frame.rings == rings && frame.state == FRAME_RING) begin
          if (!error)
            frame.delivered = 1;
          else if (!frame.delivered)
            frame.state = FRAME_LOST;
        end
      end
      if (error) begin
        sock.enabled = 0;
        sock.disable_cycle = when;
        sock.read_error = 1;
        enable_bits[rings.socket] = 1'b0;
        read_error_bits[rings.socket] = 1'b1;
      end
    endfunction

    // completion ring software

    function void software_step();
      int count = take_queue.size();
      repeat (count) begin
        int s = take_queue.pop_front();
        rxe_socket sock = sockets[s];
        bit again = 0;
        while (sock.entries.exists(sock.consumed)) begin
          rxe_entry entry;
          if (cycle < sock.take_ready_cycle || !rng.chance(take_permille)) begin
            again = 1;
            break;
          end
          entry = sock.entries[sock.consumed];
          sock.entries.delete(sock.consumed);
          sock.consumed++;
          sock.take_ready_cycle = cycle + longint'(sock.take_interval);
          take_descriptor(sock, entry);
        end
        if (again)
          take_queue.push_back(s);
        else
          sock.take_queued = 0;
      end
    endfunction

    function bit [63:0] expected_address(rxe_frame frame, int index);
      return frame.base + (index == 0 ? 64'(frame.rings.headroom) : 64'h0);
    endfunction

    function void take_descriptor(rxe_socket sock, rxe_entry entry);
      bit [127:0] d = entry.descriptor;
      bit [63:0] address = d[63:0];
      int length = int'(d[76:64]);
      rxe_rings rings = sock.rings;
      rxe_frame frame;
      int slot;

      if (sock.out_of_step)
        return;
      if (int'(d[85:80]) != sock.index)
        fail($sformatf("socket %0d descriptor names socket %0d", sock.index, d[85:80]));
      if (d[126:86] != 0)
        fail($sformatf("socket %0d descriptor has reserved bits %h", sock.index, d[126:86]));

      // a packet's first frame is the earliest frame not yet used, and each later frame comes after the one
      // before it, since frames are granted in fill-ring order while other packets of the socket take theirs
      while (sock.fill_order.size() != 0 && sock.fill_order[0].state == FRAME_LOST)
        void'(sock.fill_order.pop_front());
      slot = -1;
      foreach (sock.fill_order[i])
        if ((address & ~(64'(rings.frame_size) - 64'h1)) == sock.fill_order[i].base) begin
          slot = i;
          break;
        end
      if (slot < 0) begin
        fail($sformatf("socket %0d descriptor address %h is in no frame of its fill ring that is still unused",
                       sock.index, address));
        sock.out_of_step = 1;
        return;
      end
      frame = sock.fill_order[slot];
      if (sock.current == null && slot != 0) begin
        fail($sformatf("socket %0d packet starts in frame %h (fill entry %0d) while frame %h (fill entry %0d) is unused",
                       sock.index, frame.base, frame.fill_seq, sock.fill_order[0].base, sock.fill_order[0].fill_seq));
        sock.out_of_step = 1;
        return;
      end
      if (sock.current != null && frame.fill_seq < sock.current_frames[sock.current_frames.size() - 1].fill_seq) begin
        fail($sformatf("socket %0d continuation frame %h (fill entry %0d) comes before the packet's previous frame",
                       sock.index, frame.base, frame.fill_seq));
        sock.out_of_step = 1;
        return;
      end
      sock.fill_order.delete(slot);

      if (sock.current == null) begin
        int chosen = -1;
        for (int i = 0; i < sock.pending.size(); i++) begin
          rxe_packet candidate = sock.pending[i];
          if (address == frame.base + 64'(rings.headroom) && length == frame_length(candidate, rings, 0) &&
              bytes_match(candidate, 0, address, length)) begin
            chosen = i;
            break;
          end
        end
        if (chosen < 0) begin
          if (sock.pending.size() == 0)
            fail($sformatf("socket %0d descriptor %h length %0d with no packet waiting", sock.index, address, length));
          else
            fail($sformatf("socket %0d descriptor %h length %0d matches no waiting packet; oldest is %s, expected %h length %0d, %s",
                           sock.index, address, length, describe(sock.pending[0]), frame.base + 64'(rings.headroom),
                           frame_length(sock.pending[0], rings, 0),
                           first_difference(sock.pending[0], 0, address, length)));
          sock.out_of_step = 1;
          return;
        end
        for (int i = 0; i < chosen; i++)
          resolve_dropped(sock.pending[i]);
        sock.current = sock.pending[chosen];
        for (int i = 0; i <= chosen; i++)
          void'(sock.pending.pop_front());
      end

      sock.current_entries.push_back(entry);
      sock.current_frames.push_back(frame);
      if (sock.current_entries.size() > frames_needed(sock.current, rings)) begin
        fail($sformatf("socket %0d: %s has more descriptors than the %0d frames it needs", sock.index,
                       describe(sock.current), frames_needed(sock.current, rings)));
        sock.out_of_step = 1;
        return;
      end
      if (!d[77])
        finish_packet(sock);
    endfunction

    function void finish_packet(rxe_socket sock);
      rxe_packet packet = sock.current;
      rxe_rings rings = sock.rings;
      int count = sock.current_entries.size();
      int needed = frames_needed(packet, rings);
      bit cut = count < needed;
      bit over = packet.length > MAX_LENGTH;
      bit write_error = 0;
      longint last_b = -1;
      int master = sock.current_frames[0].master;
      int lane = sock.current_frames[0].lane;

      foreach (sock.current_frames[i]) begin
        rxe_frame frame = sock.current_frames[i];
        write_error |= frame.write_error;
        if (frame.open_bursts != 0)
          fail($sformatf("%s posted while frame %h has %0d bursts without a write response", describe(packet),
                         frame.base, frame.open_bursts));
        if (frame.last_b_cycle > last_b)
          last_b = frame.last_b_cycle;
        if (frame.master != master || frame.lane != lane)
          fail($sformatf("%s written through master %0d id %0d and master %0d id %0d", describe(packet), master, lane,
                         frame.master, frame.lane));
      end

      foreach (sock.current_entries[i]) begin
        rxe_entry entry = sock.current_entries[i];
        rxe_frame frame = sock.current_frames[i];
        bit [127:0] d = entry.descriptor;
        bit [63:0] address = expected_address(frame, i);
        int length = frame_length(packet, rings, i);
        int offset = frame_offset(packet, rings, i);
        bit expect_error = packet.keep_error || write_error;

        if (d[63:0] != address || int'(d[76:64]) != length)
          fail($sformatf("%s frame %0d: descriptor %h length %0d, expected %h length %0d", describe(packet), i, d[63:0],
                         d[76:64], address, length));
        if (d[77] != (i < count - 1))
          fail($sformatf("%s frame %0d: continuation %0d", describe(packet), i, d[77]));
        if (d[78] != (over || cut))
          fail($sformatf("%s frame %0d: truncated %0d, expected %0d (%0d of %0d frames)", describe(packet), i, d[78],
                         over || cut, count, needed));
        if (d[79] != expect_error && !(expect_error && !packet.keep_error && bresp_lost_possible) &&
            !(packet.keep_error_late && !write_error))
          fail($sformatf("%s frame %0d: error %0d, expected %0d", describe(packet), i, d[79], expect_error));
        if (entry.aw_cycle <= last_b)
          fail($sformatf("%s: completion write at cycle %0d before the data write response at cycle %0d",
                         describe(packet), entry.aw_cycle, last_b));
        if (!bytes_match(packet, offset, address, length))
          fail($sformatf("%s frame %0d: %s", describe(packet), i, first_difference(packet, offset, address, length)));
        check_written(packet, frame, address, length);

        if (write_owner.exists(entry.write_serial) && write_owner[entry.write_serial] != packet.arrival)
          fail($sformatf("%s shares a completion write with packet %0d", describe(packet),
                         write_owner[entry.write_serial]));
        write_owner[entry.write_serial] = packet.arrival;
        post_order[entry.master][entry.write_serial] = packet.arrival;
      end

      packet.state = PACKET_POSTED;
      packet.lane = lane;
      packet.first_aw_cycle = sock.current_frames[0].first_aw_cycle;
      packet.frames_used = count;
      foreach (sock.current_frames[i])
        packet.fill_seqs.push_back(sock.current_frames[i].fill_seq);
      packets_posted++;
      frames_posted += count;
      sock.frames_posted += count;
      if (over || cut)
        truncated++;
      if (packet.keep_error) begin
        keep_min += packet.keep_error_late ? 0 : 1;
        keep_max++;
      end

      foreach (sock.current_frames[i])
        release_frame(sock, sock.current_frames[i]);
      sock.returned += count;
      sock.current = null;
      sock.current_entries.delete();
      sock.current_frames.delete();
      give_frames(sock.index);
    endfunction

    function void check_written(rxe_packet packet, rxe_frame frame, bit [63:0] address, int length);
      bit [63:0] first = address - frame.base;
      bit [63:0] last = first + 64'(length);
      for (int line = 0; line < frame.rings.frame_size / 64; line++) begin
        bit [63:0] key = (frame.base >> 6) + 64'(line);
        bit [63:0] seen = written.exists(key) ? written[key] : 64'h0;
        bit [63:0] expected = 64'h0;
        for (int i = 0; i < 64; i++) begin
          bit [63:0] offset = 64'(64 * line + i);
          expected[i] = offset >= first && offset < last;
        end
        if (seen != expected)
          fail($sformatf("%s frame %h line %0d: strobes %h, expected %h", describe(packet), frame.base, line, seen,
                         expected));
      end
    endfunction

    function void release_frame(rxe_socket sock, rxe_frame frame);
      rxe_rings rings = frame.rings;
      int slot = frame.fill_seq % rings.fill_entries;
      for (int line = 0; line < rings.frame_size / 64; line++) begin
        bit [63:0] key = (frame.base >> 6) + 64'(line);
        written.delete(key);
        memory.delete(key);
      end
      foreach (frame.tokens[i])
        frame.tokens[i].resolved = 1;
      frame.tokens.delete();
      if (frame.pending_counted) begin
        frame.pending_counted = 0;
        pending_descriptors--;
      end
      // frames come back out of fill order, so the slot may already hold a newer entry
      if (sock.produced <= frame.fill_seq + rings.fill_entries)
        write_entry(rings.fill_base + 64'(8 * slot), poison_entry(rings));
      frame.state = FRAME_FREE;
      sock.pool.push_back(frame);
    endfunction

    // software control

    function void software_enabled(int socket, bit value, longint when);
      rxe_socket sock = sockets[socket];
      if (value && !sock.enabled)
        sock.read_error = 0;
      if (!value && sock.enabled)
        sock.disable_cycle = when;
      sock.enabled = value;
      enable_bits[socket] = value;
      ever_enabled[socket] |= value;
    endfunction

    function bit socket_idle(int socket);
      rxe_socket sock = sockets[socket];
      return sock.entries.size() == 0 && sock.current == null && sock.reads_open == 0 &&
             socket_open[socket] == socket_delivered[socket];
    endfunction

    // a socket whose descriptors stopped matching has reported already, and its packets are not counted
    function void resolve_waiting();
      for (int s = 0; s < SOCKETS; s++) begin
        if (!sockets[s].out_of_step)
          foreach (sockets[s].pending[i])
            resolve_dropped(sockets[s].pending[i]);
        sockets[s].pending.delete();
      end
    endfunction

    // the k-th packet after a core reset that is not dropped is written by lane k mod LANES; a lane starts a
    // packet no sooner than START_SPACING cycles after its previous start, so its first write address comes
    // no sooner than the previous packet's first beat plus the shortest pipeline from beat to address
    function void check_rotation();
      while (rotation.size() != 0 && (rotation[0].state == PACKET_POSTED || rotation[0].state == PACKET_DROPPED)) begin
        rxe_packet packet = rotation.pop_front();
        int expected = rotation_count % lanes;
        if (packet.state == PACKET_DROPPED)
          continue;
        if (packet.lane != expected) begin
          fail($sformatf("%s written by lane %0d, lane %0d expected for placed packet %0d since reset", describe(packet),
                         packet.lane, expected, rotation_count));
          rotation_count = packet.lane;
        end
        if (packet.lane >= 0 && packet.lane < 8) begin
          if (lane_arrival[packet.lane] >= 0) begin
            longint margin = packet.first_aw_cycle - lane_arrival[packet.lane] -
                             longint'(HEADER_TO_START + START_SPACING + START_TO_ADDRESS);
            if (margin < spacing_margin)
              spacing_margin = margin;
            if (margin < 0)
              fail($sformatf("%s: first write address %0d cycles after the first beat of lane %0d's previous packet",
                             describe(packet), packet.first_aw_cycle - lane_arrival[packet.lane], packet.lane));
          end
          lane_arrival[packet.lane] = packet.arrival_cycle;
        end
        rotation_count++;
        rotation_checked++;
      end
    endfunction

    function void check_post_order();
      for (int m = 0; m < 2; m++) begin
        int previous = -1;
        int previous_write = -1;
        foreach (post_order[m][w]) begin
          if (post_order[m][w] < previous)
            fail($sformatf("master %0d posted packet %0d in write %0d after packet %0d in write %0d", m,
                           post_order[m][w], w, previous, previous_write));
          previous = post_order[m][w];
          previous_write = w;
        end
      end
    endfunction

    function void core_reset();
      check_rotation();
      rotation.delete();
      rotation_count = 0;
      foreach (lane_arrival[i])
        lane_arrival[i] = -1;
      for (int s = 0; s < SOCKETS; s++) begin
        rxe_socket sock = sockets[s];
        if (sock.rings != null)
          sock.rings.retired = 1;
        foreach (sock.pending[i])
          sock.pending[i].state = PACKET_ABANDONED;
        if (sock.current != null)
          sock.current.state = PACKET_ABANDONED;
        sock.pending.delete();
        sock.current = null;
        sock.current_entries.delete();
        sock.current_frames.delete();
        sock.entries.delete();
        sock.fill_order.delete();
        sock.pool.delete();
        sock.enabled = 0;
        sock.read_error = 0;
        sock.reads_open = 0;
        sock.take_queued = 0;
        sock.doorbell_queued = 0;
        sock.out_of_step = 0;
        socket_open[s] = 0;
        socket_delivered[s] = 0;
      end
      take_queue.delete();
      doorbell_queue.delete();
      reads_open = 0;
      dropped = 0;
      truncated = 0;
      keep_min = 0;
      keep_max = 0;
      bresp_lost_possible = 0;
      pending_descriptors = 0;
      window = '0;
      enable_bits = '0;
      read_error_bits = '0;
    endfunction
  endclass

endpackage
