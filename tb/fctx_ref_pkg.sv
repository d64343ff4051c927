`timescale 1ns/1ps

package fctx_ref_pkg;

  // ORDERED SETS, BYTE 0 IN BITS 7:0
  localparam logic [31:0] OS_SOFI3 = 32'h5656_B5BC;
  localparam logic [31:0] OS_SOFN3 = 32'h3636_B5BC;
  localparam logic [31:0] OS_EOFN = 32'hD5D5_95BC;
  localparam logic [31:0] OS_EOFT = 32'h7575_95BC;
  localparam logic [31:0] OS_EOFA = 32'hF5F5_95BC;
  localparam logic [31:0] OS_IDLE = 32'hB5B5_95BC;

  // PROTECTION MODES
  localparam int PI_NONE = 0;
  localparam int PI_INSERT = 1;
  localparam int PI_PASS = 2;
  localparam int PI_STRIP = 3;

  // MESSAGE TYPES
  localparam int MSG_FRAME_REQUEST = 1;
  localparam int MSG_EXCHANGE_DONE = 2;
  localparam int MSG_PI_ERROR = 3;
  localparam int MSG_EXCHANGE_STOPPED = 4;
  localparam int MSG_READ_DATA = 5;
  localparam int MSG_RESET = 6;
  localparam int MSG_ERROR = 7;
  localparam int MSG_FRAME_CANCEL = 8;

  // CONFIGURATION OPCODES
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_TAG = 3;
  localparam int OP_FLUSH_DONE = 4;

  // REGISTER ADDRESSES
  function automatic int unsigned addr_port_sid(int port);
    return 32'h000 + 32'h40 * port;
  endfunction

  function automatic int unsigned addr_port_frame(int port);
    return 32'h008 + 32'h40 * port;
  endfunction

  function automatic int unsigned addr_port_credit(int port);
    return 32'h010 + 32'h40 * port;
  endfunction

  function automatic int unsigned addr_port_status(int port);
    return 32'h018 + 32'h40 * port;
  endfunction

  localparam int unsigned ADDR_FAB_DROPS = 32'h300;

  function automatic int unsigned addr_context(int exchange, int word);
    return 32'h10000 + 32'h20 * exchange + 8 * word;
  endfunction

  function automatic int unsigned addr_exchange(int exchange);
    return 32'h20000 + 8 * exchange;
  endfunction

  // CRC-32, IEEE 802.3 FRAME CHECK SEQUENCE
  logic [31:0] crc32_table [256];
  logic [15:0] crc16_table [256];
  bit tables_built = 0;

  function automatic void build_tables();
    logic [31:0] value32;
    logic [15:0] value16;
    for (int index = 0; index < 256; index++) begin
      value32 = index;
      for (int step = 0; step < 8; step++)
        value32 = value32[0] ? ((value32 >> 1) ^ 32'hEDB8_8320) : (value32 >> 1);
      crc32_table[index] = value32;
      value16 = 16'(index) << 8;
      for (int step = 0; step < 8; step++)
        value16 = value16[15] ? ((value16 << 1) ^ 16'h8BB7) : (value16 << 1);
      crc16_table[index] = value16;
    end
    tables_built = 1;
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [7:0] value);
    if (!tables_built)
      build_tables();
    return (crc >> 8) ^ crc32_table[crc[7:0] ^ value];
  endfunction

  // T10 GUARD, POLYNOMIAL 0x8BB7
  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [7:0] value);
    if (!tables_built)
      build_tables();
    return (crc << 8) ^ crc16_table[crc[15:8] ^ value];
  endfunction

  function automatic logic [31:0] crc32_of_string(string text);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int index = 0; index < text.len(); index++)
      crc = crc32_step(crc, text[index]);
    return ~crc;
  endfunction

  function automatic logic [15:0] crc16_of_string(string text);
    logic [15:0] crc = 16'h0000;
    for (int index = 0; index < text.len(); index++)
      crc = crc16_step(crc, text[index]);
    return crc;
  endfunction

  // EXCHANGE MODEL
  // Source bytes, frame plan, expected wire frames and the expected protection failure of one exchange.
  class exchange_model;
    int number;                  // exchange 0..255
    int ox_id;
    int rx_id;
    int d_id;
    int cs_ctl;
    int seq_id;
    int port;
    int pi_mode;
    int sector_4k;
    int check_guard;
    int check_app;
    int check_ref;
    int app_tag;
    int unsigned ref_tag0;
    int sectors;
    int s_id;
    int port_frame;
    int host_base;               // host address of source byte 0
    byte unsigned source [];

    // PLAN
    int frames;
    int frame_src_off [$];
    int frame_src_len [$];
    int frame_wire_len [$];
    int frame_rel_off [$];
    int frame_sector [$];
    int frame_word [$];

    // REQUESTS
    // A frame of at least split_minimum source bytes is fetched as two requests, cut at frame byte split_cut.
    int split_minimum;
    int split_cut;
    int request_src_off [$];
    int request_src_len [$];
    int request_of_frame [$];    // frame of each request
    int request_part [$];        // 0 whole frame, 1 first part, 2 second part

    // EXPECTED PROTECTION FAILURE
    int fail_sector;
    int fail_frame;
    int fail_checks;

    function new();
      fail_sector = -1;
      fail_frame = -1;
      fail_checks = 0;
      frames = 0;
      host_base = 0;
      split_minimum = 1280;
      split_cut = 1016;
    endfunction

    function int data_bytes();
      return sector_4k ? 4096 : 512;
    endfunction

    function int tuple_in_source();
      return (pi_mode == PI_PASS || pi_mode == PI_STRIP) ? 8 : 0;
    endfunction

    function int tuple_on_wire();
      return (pi_mode == PI_INSERT || pi_mode == PI_PASS) ? 8 : 0;
    endfunction

    function int source_sector_bytes();
      return data_bytes() + tuple_in_source();
    endfunction

    function int wire_sector_bytes();
      return data_bytes() + tuple_on_wire();
    endfunction

    function int source_length();
      return sectors * source_sector_bytes();
    endfunction

    function logic [63:0] context_word(int word);
      logic [63:0] value = 64'd0;
      case (word)
        0: value = {16'(rx_id), 16'(ox_id), 8'(cs_ctl), 24'(d_id)};
        1: value = {32'(ref_tag0), 16'(app_tag), 1'(check_ref), 1'(check_app), 1'(check_guard),
                    1'(sector_4k), 2'(pi_mode), 2'(port), 8'(seq_id)};
        2: value = 64'd0;
        3: value = 64'(sectors) << 25;
        default: value = 64'd0;
      endcase
      return value;
    endfunction

    // Guard of sector i computed over the source's data bytes.
    function logic [15:0] sector_guard(int sector);
      logic [15:0] crc = 16'h0000;
      int base = sector * source_sector_bytes();
      for (int index = 0; index < data_bytes(); index++)
        crc = crc16_step(crc, source[base + index]);
      return crc;
    endfunction

    function void computed_tuple(int sector, output byte unsigned tuple [8]);
      logic [15:0] guard = sector_guard(sector);
      logic [31:0] reference = ref_tag0 + sector;
      tuple[0] = guard[15:8];
      tuple[1] = guard[7:0];
      tuple[2] = app_tag[15:8];
      tuple[3] = app_tag[7:0];
      tuple[4] = reference[31:24];
      tuple[5] = reference[23:16];
      tuple[6] = reference[15:8];
      tuple[7] = reference[7:0];
    endfunction

    // Random data, with correct tuples where the source carries them.
    function void generate_source();
      byte unsigned tuple [8];
      source = new[source_length()];
      for (int index = 0; index < source.size(); index++)
        source[index] = 8'($urandom);
      if (tuple_in_source() != 0) begin
        for (int sector = 0; sector < sectors; sector++) begin
          computed_tuple(sector, tuple);
          for (int index = 0; index < 8; index++)
            source[sector * source_sector_bytes() + data_bytes() + index] = tuple[index];
        end
      end
    endfunction

    // kind 0 guard, 1 application tag, 2 reference tag, 3 escape tag 0xFFFF with a bad guard
    function void corrupt_sector(int sector, int kind);
      int base = sector * source_sector_bytes();
      int tuple_base = base + data_bytes();
      case (kind)
        0: begin
          int position = base + ($urandom % data_bytes());
          byte unsigned flip = 8'h01 << ($urandom % 8);
          source[position] = source[position] ^ flip;
        end
        1: source[tuple_base + 3] ^= 8'h40;
        2: source[tuple_base + 7] ^= 8'h01;
        3: begin
          source[tuple_base + 2] = 8'hFF;
          source[tuple_base + 3] = 8'hFF;
          source[tuple_base + 0] ^= 8'h80;
        end
        default: ;
      endcase
    endfunction

    // An application tag one bit away from the escape value is checked as usual.
    function void near_escape_tag(int sector, int bit_index);
      int tuple_base = sector * source_sector_bytes() + data_bytes();
      logic [15:0] value = 16'hFFFF ^ (16'h0001 << bit_index);
      if (16'(app_tag) == value)
        value = 16'hFFFF ^ (16'h0001 << ((bit_index + 1) % 16));
      source[tuple_base + 2] = value[15:8];
      source[tuple_base + 3] = value[7:0];
    endfunction

    function int checks_failed(int sector);
      byte unsigned expected [8];
      int base = sector * source_sector_bytes() + data_bytes();
      int failed = 0;
      if (pi_mode != PI_PASS && pi_mode != PI_STRIP)
        return 0;
      if (source[base + 2] == 8'hFF && source[base + 3] == 8'hFF)
        return 0;
      computed_tuple(sector, expected);
      if (check_guard && (source[base + 0] != expected[0] || source[base + 1] != expected[1]))
        failed |= 1;
      if (check_app && (source[base + 2] != expected[2] || source[base + 3] != expected[3]))
        failed |= 2;
      for (int index = 4; index < 8; index++)
        if (check_ref && source[base + index] != expected[index])
          failed |= 4;
      return failed;
    endfunction

    // REQUEST PLANNING
    function void plan_requests();
      request_src_off.delete();
      request_src_len.delete();
      request_of_frame.delete();
      request_part.delete();
      for (int frame = 0; frame < frames; frame++) begin
        if (frame_src_len[frame] >= split_minimum) begin
          request_src_off.push_back(frame_src_off[frame]);
          request_src_len.push_back(split_cut);
          request_of_frame.push_back(frame);
          request_part.push_back(1);
          request_src_off.push_back(frame_src_off[frame] + split_cut);
          request_src_len.push_back(frame_src_len[frame] - split_cut);
          request_of_frame.push_back(frame);
          request_part.push_back(2);
        end
        else begin
          request_src_off.push_back(frame_src_off[frame]);
          request_src_len.push_back(frame_src_len[frame]);
          request_of_frame.push_back(frame);
          request_part.push_back(0);
        end
      end
    endfunction

    function int requests_of_frame(int frame);
      return frame_src_len[frame] >= split_minimum ? 2 : 1;
    endfunction

    // FRAME PLANNING
    function void plan();
      int words_per_sector = data_bytes() / 8;
      int sector = 0;
      int word = 0;
      frames = 0;
      frame_src_off.delete();
      frame_src_len.delete();
      frame_wire_len.delete();
      frame_rel_off.delete();
      frame_sector.delete();
      frame_word.delete();
      while (sector < sectors) begin
        int src = 0;
        int wire_bytes = 0;
        frame_sector.push_back(sector);
        frame_word.push_back(word);
        frame_src_off.push_back(sector * source_sector_bytes() + 8 * word);
        frame_rel_off.push_back(sector * wire_sector_bytes() + 8 * word);
        while (sector < sectors) begin
          bit last_word = (word == words_per_sector - 1);
          int src_cost = 8 + (last_word ? tuple_in_source() : 0);
          int wire_cost = 8 + (last_word ? tuple_on_wire() : 0);
          if (src + src_cost > 2048 || wire_bytes + wire_cost > port_frame)
            break;
          src += src_cost;
          wire_bytes += wire_cost;
          if (last_word) begin
            sector++;
            word = 0;
          end
          else begin
            word++;
          end
        end
        frame_src_len.push_back(src);
        frame_wire_len.push_back(wire_bytes);
        frames++;
      end
      plan_requests();
      fail_sector = -1;
      fail_frame = -1;
      fail_checks = 0;
      for (int index = 0; index < sectors && fail_sector < 0; index++) begin
        int failed = checks_failed(index);
        if (failed != 0) begin
          fail_sector = index;
          fail_checks = failed;
        end
      end
      if (fail_sector >= 0)
        fail_frame = frame_of_sector_end(fail_sector);
    endfunction

    function int frame_of_sector_end(int sector);
      int words_per_sector = data_bytes() / 8;
      int last_index = sector * words_per_sector + words_per_sector - 1;
      for (int frame = frames - 1; frame >= 0; frame--)
        if (frame_sector[frame] * words_per_sector + frame_word[frame] <= last_index)
          return frame;
      return 0;
    endfunction

    function void header_bytes(int frame, output byte unsigned header [24]);
      int unsigned offset = frame_rel_off[frame];
      header[0] = 8'h01;
      header[1] = d_id[23:16];
      header[2] = d_id[15:8];
      header[3] = d_id[7:0];
      header[4] = cs_ctl[7:0];
      header[5] = s_id[23:16];
      header[6] = s_id[15:8];
      header[7] = s_id[7:0];
      header[8] = 8'h08;
      header[9] = (frame == frames - 1) ? 8'h88 : 8'h80;
      header[10] = 8'h00;
      header[11] = 8'h08;
      header[12] = seq_id[7:0];
      header[13] = 8'h00;
      header[14] = 8'((frame >> 8) & 255);
      header[15] = 8'(frame & 255);
      header[16] = ox_id[15:8];
      header[17] = ox_id[7:0];
      header[18] = rx_id[15:8];
      header[19] = rx_id[7:0];
      header[20] = offset[31:24];
      header[21] = offset[23:16];
      header[22] = offset[15:8];
      header[23] = offset[7:0];
    endfunction

    // Expected words of frame k. A frame with the failed sector's end is cut after the word
    // that carries that sector's last wire byte, and EOFa with an IDLE follows.
    function void build_frame(int frame, ref logic [63:0] words [$], ref logic [7:0] controls [$]);
      byte unsigned stream [$];
      byte unsigned header [24];
      byte unsigned tuple [8];
      logic [31:0] crc = 32'hFFFF_FFFF;
      logic [31:0] start_code = (frame == 0) ? OS_SOFI3 : OS_SOFN3;
      logic [31:0] end_code = (frame == frames - 1) ? OS_EOFT : OS_EOFN;
      int words_per_sector = data_bytes() / 8;
      int sector = frame_sector[frame];
      int word = frame_word[frame];
      int consumed = 0;
      int cut_length = 0;
      if (frame == fail_frame)
        end_code = OS_EOFA;
      for (int index = 0; index < 4; index++)
        stream.push_back(start_code[8 * index +: 8]);
      header_bytes(frame, header);
      for (int index = 0; index < 24; index++)
        stream.push_back(header[index]);
      while (consumed < frame_src_len[frame]) begin
        int base = sector * source_sector_bytes() + 8 * word;
        for (int index = 0; index < 8; index++)
          stream.push_back(source[base + index]);
        consumed += 8;
        if (word == words_per_sector - 1) begin
          int tuple_base = sector * source_sector_bytes() + data_bytes();
          if (pi_mode == PI_INSERT) begin
            computed_tuple(sector, tuple);
            for (int index = 0; index < 8; index++)
              stream.push_back(tuple[index]);
          end
          else if (pi_mode == PI_PASS) begin
            for (int index = 0; index < 8; index++)
              stream.push_back(source[tuple_base + index]);
            consumed += 8;
          end
          else if (pi_mode == PI_STRIP) begin
            consumed += 8;
          end
          if (frame == fail_frame && sector == fail_sector)
            cut_length = stream.size();
          sector++;
          word = 0;
        end
        else begin
          word++;
        end
      end
      for (int index = 4; index < stream.size(); index++)
        crc = crc32_step(crc, stream[index]);
      crc = ~crc;
      for (int index = 0; index < 4; index++)
        stream.push_back(crc[8 * index +: 8]);
      for (int index = 0; index < 4; index++)
        stream.push_back(end_code[8 * index +: 8]);
      for (int index = 0; index < 4; index++)
        stream.push_back(OS_IDLE[8 * index +: 8]);
      words.delete();
      controls.delete();
      for (int index = 0; index < stream.size(); index += 8) begin
        logic [63:0] value;
        for (int lane = 0; lane < 8; lane++)
          value[8 * lane +: 8] = stream[index + lane];
        words.push_back(value);
        controls.push_back(8'h00);
      end
      controls[0] = 8'h01;
      controls[controls.size() - 1] = 8'h11;
      if (frame == fail_frame && cut_length > 0) begin
        int kept = (cut_length + 7) / 8;
        while (words.size() > kept) begin
          void'(words.pop_back());
          void'(controls.pop_back());
        end
        words.push_back({OS_IDLE, OS_EOFA});
        controls.push_back(8'h11);
      end
    endfunction

  endclass

endpackage
