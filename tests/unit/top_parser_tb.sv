// -----------------------------------------------------------------------------
// top_parser_tb.sv
// Unit bench of the GTP-U header parser
// -----------------------------------------------------------------------------

module top_parser_tb;

  import rob_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic [511:0] in_data;
  logic [49:0]  in_user;
  logic         out_valid;
  logic         out_sequenced;
  logic [9:0]   out_window;
  logic [15:0]  out_seq;
  logic [23:0]  out_handle;
  logic [1:0]   out_frag;

  gtpu_parser dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_user       (in_user),
    .out_valid     (out_valid),
    .out_sequenced (out_sequenced),
    .out_window    (out_window),
    .out_seq       (out_seq),
    .out_handle    (out_handle),
    .out_frag      (out_frag)
  );

  always #5 clk = ~clk;

  typedef struct {
    logic [511:0] data;
    logic [49:0]  user;
    bit           sequenced;
    logic [1:0]   frag;
    string        name;
  } packet_t;

  packet_t expected [$];
  int      errors;
  int      checked;
  int      sequenced_count;
  int      frag_seen [4];

  // ---------------------------------------------------------------------------
  // Reference walk, byte by byte
  // ---------------------------------------------------------------------------

  function automatic void reference(input logic [7:0] b [64], input int length,
                                    output bit sequenced, output logic [1:0] frag);
    int position;
    int next_type;
    int headers;
    sequenced = 0;
    frag      = 2'b00;
    if (b[0][7:5] != 3'd1 || !b[0][4]) return;
    if (b[1] != 8'd255) return;
    if (!b[0][1]) return;
    if (int'({b[2], b[3]}) + 8 != length) return;
    position  = 12;
    next_type = b[0][2] ? int'(b[11]) : 0;
    headers   = 0;
    while (next_type != 0) begin
      if (headers == 4 || position >= 64 || b[position] == 0) return;
      position  = position + 4 * int'(b[position]);
      if (position > 64) return;
      next_type = int'(b[position - 1]);
      headers++;
    end
    if (position + 8 > 64 || position + 8 > length) return;
    sequenced = 1;
    if (b[position][7:4] == 4'd4) begin
      frag = {({b[position + 6][4:0], b[position + 7]} != 13'd0), b[position + 6][5]};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Packet builder
  // ---------------------------------------------------------------------------

  typedef struct {
    int   version;
    bit   protocol;
    int   message;
    bit   s_flag;
    bit   e_flag;
    int   first_type;
    int   extension_words [$];
    int   last_type;
    int   inner_version;
    bit   more_fragments;
    int   offset;
    int   length_delta;
    int   extra_length;
  } shape_t;

  function automatic shape_t good_shape();
    shape_t shape;
    shape.version        = 1;
    shape.protocol       = 1;
    shape.message        = 255;
    shape.s_flag         = 1;
    shape.e_flag         = 0;
    shape.first_type     = 0;
    shape.extension_words = {};
    shape.last_type      = 0;
    shape.inner_version  = 4;
    shape.more_fragments = 0;
    shape.offset         = 0;
    shape.length_delta   = 0;
    shape.extra_length   = 20;
    return shape;
  endfunction

  function automatic packet_t build(shape_t shape, string name);
    logic [7:0] b [64];
    packet_t    packet;
    int         position;
    int         length;
    int         seq;
    int         window;
    int         handle;
    for (int i = 0; i < 64; i++) b[i] = 8'($urandom);
    seq    = $urandom_range(0, 65535);
    window = $urandom_range(0, 1023);
    handle = $urandom_range(0, 16777215);
    b[0]  = {3'(shape.version), shape.protocol, 1'b0, shape.e_flag, shape.s_flag, 1'b0};
    b[1]  = 8'(shape.message);
    b[8]  = 8'(seq >> 8);
    b[9]  = 8'(seq);
    b[11] = 8'(shape.first_type);
    position = 12;
    foreach (shape.extension_words[i]) begin
      int words = shape.extension_words[i];
      if (position < 64) b[position] = 8'(words);
      position += 4 * (words == 0 ? 1 : words);
      if (position <= 64) begin
        b[position - 1] = (i == shape.extension_words.size() - 1) ? 8'(shape.last_type)
                                                                   : 8'($urandom_range(1, 255));
      end
    end
    if (position + 8 <= 64) begin
      b[position]     = {4'(shape.inner_version), 4'd5};
      b[position + 6] = {$urandom_range(0, 1) == 1, 1'b0, shape.more_fragments, 5'(shape.offset >> 8)};
      b[position + 6][6] = 1'($urandom);
      b[position + 7] = 8'(shape.offset);
    end
    length = position + shape.extra_length;
    b[2] = 8'((length - 8 + shape.length_delta) >> 8);
    b[3] = 8'(length - 8 + shape.length_delta);
    for (int i = 0; i < 64; i++) packet.data[8*i +: 8] = b[i];
    packet.user = {10'(window), 16'(length), 24'(handle)};
    reference(b, length, packet.sequenced, packet.frag);
    packet.name = name;
    return packet;
  endfunction

  task automatic send(packet_t packet);
    in_valid <= 1'b1;
    in_data  <= packet.data;
    in_user  <= packet.user;
    expected.push_back(packet);
    @(posedge clk);
    in_valid <= 1'b0;
  endtask

  task automatic expect_row(shape_t shape, bit sequenced, logic [1:0] frag, string name);
    packet_t packet;
    packet = build(shape, name);
    if (packet.sequenced != sequenced || (sequenced && packet.frag != frag)) begin
      $display("BENCH FAIL reference disagrees with the table for %s", name);
      errors++;
    end
    send(packet);
  endtask

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      packet_t packet;
      if (expected.size() == 0) begin
        $display("BENCH FAIL output without input");
        errors++;
      end else begin
        packet = expected.pop_front();
        checked++;
        if (out_sequenced != packet.sequenced ||
            out_window != packet.user[49:40] ||
            out_handle != packet.user[23:0] ||
            (packet.sequenced && out_frag != packet.frag)) begin
          $display("BENCH FAIL %s: sequenced %0d/%0d frag %b/%b window %h/%h",
                   packet.name, out_sequenced, packet.sequenced, out_frag, packet.frag,
                   out_window, packet.user[49:40]);
          errors++;
        end
        if (packet.sequenced) begin
          sequenced_count++;
          frag_seen[packet.frag]++;
          if (out_seq != {packet.data[64 +: 8], packet.data[72 +: 8]}) begin
            $display("BENCH FAIL %s: sequence %h", packet.name, out_seq);
            errors++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Directed rows and random packets
  // ---------------------------------------------------------------------------

  initial begin
    shape_t shape;
    int     latency;

    errors   = 0;
    checked  = 0;
    in_valid = 1'b0;
    in_data  = '0;
    in_user  = '0;
    rst_n    = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Latency of three stages
    shape = good_shape();
    send(build(shape, "latency"));
    latency = 1;
    while (!out_valid) begin
      @(posedge clk);
      latency++;
    end
    if (latency != 3) begin
      $display("BENCH FAIL parser latency %0d", latency);
      errors++;
    end
    @(posedge clk);

    // Step 1 to 4
    shape = good_shape();                          expect_row(shape, 1, 2'b00, "plain");
    shape = good_shape(); shape.version = 2;       expect_row(shape, 0, 2'b00, "version 2");
    shape = good_shape(); shape.version = 0;       expect_row(shape, 0, 2'b00, "version 0");
    shape = good_shape(); shape.protocol = 0;      expect_row(shape, 0, 2'b00, "GTP prime");
    shape = good_shape(); shape.message = 254;     expect_row(shape, 0, 2'b00, "not G-PDU");
    shape = good_shape(); shape.message = 1;       expect_row(shape, 0, 2'b00, "echo request");
    shape = good_shape(); shape.s_flag = 0;        expect_row(shape, 0, 2'b00, "no S flag");
    shape = good_shape(); shape.length_delta = 1;  expect_row(shape, 0, 2'b00, "length plus 1");
    shape = good_shape(); shape.length_delta = -1; expect_row(shape, 0, 2'b00, "length minus 1");

    // Step 5: chain and inner header placement
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 0;
    expect_row(shape, 1, 2'b00, "E flag, empty chain");
    shape = good_shape(); shape.first_type = 133;
    expect_row(shape, 1, 2'b00, "type without E flag");
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 133; shape.extension_words = {1};
    expect_row(shape, 1, 2'b00, "one header");
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 133; shape.extension_words = {2, 1, 3};
    expect_row(shape, 1, 2'b00, "three headers");
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 133; shape.extension_words = {1, 1, 1, 1};
    expect_row(shape, 1, 2'b00, "four headers");
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 133; shape.extension_words = {1, 1, 1, 1, 1};
    expect_row(shape, 0, 2'b00, "five headers");
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 133; shape.extension_words = {1, 1, 1, 1};
    shape.last_type = 50;
    expect_row(shape, 0, 2'b00, "chain open after four");
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 133; shape.extension_words = {1, 0};
    expect_row(shape, 0, 2'b00, "zero length header");
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 133; shape.extension_words = {11};
    expect_row(shape, 1, 2'b00, "inner at byte 56");
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 133; shape.extension_words = {12};
    expect_row(shape, 0, 2'b00, "inner at byte 60");
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 133; shape.extension_words = {200};
    expect_row(shape, 0, 2'b00, "header past 64 bytes");
    shape = good_shape(); shape.extra_length = 8;
    expect_row(shape, 1, 2'b00, "inner ends at length");
    shape = good_shape(); shape.extra_length = 7;
    expect_row(shape, 0, 2'b00, "inner past length");
    shape = good_shape(); shape.e_flag = 1; shape.first_type = 133; shape.extension_words = {2};
    shape.extra_length = 7;
    expect_row(shape, 0, 2'b00, "inner past length after header");

    // Fragment table, also behind headers
    for (int words = 0; words < 3; words++) begin
      for (int code = 0; code < 4; code++) begin
        shape = good_shape();
        if (words > 0) begin
          shape.e_flag = 1;
          shape.first_type = 133;
          shape.extension_words = {words};
        end
        shape.more_fragments = code[0];
        shape.offset         = code[1] ? $urandom_range(1, 8191) : 0;
        expect_row(shape, 1, {code[1], code[0]}, $sformatf("frag %b behind %0d words", code[1:0], words));
      end
    end
    shape = good_shape(); shape.more_fragments = 1; shape.offset = 4096;
    expect_row(shape, 1, 2'b11, "offset high bit only");
    shape = good_shape(); shape.inner_version = 6; shape.more_fragments = 1; shape.offset = 100;
    expect_row(shape, 1, 2'b00, "inner IPv6");

    // Random shapes, back to back
    for (int n = 0; n < 3000; n++) begin
      shape = good_shape();
      if ($urandom_range(0, 19) == 0) shape.version = $urandom_range(0, 7);
      if ($urandom_range(0, 19) == 0) shape.protocol = 0;
      if ($urandom_range(0, 19) == 0) shape.message = $urandom_range(0, 255);
      if ($urandom_range(0, 19) == 0) shape.s_flag = 0;
      if ($urandom_range(0, 19) == 0) shape.length_delta = $urandom_range(0, 4) - 2;
      shape.e_flag     = $urandom_range(0, 1);
      shape.first_type = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 255);
      if (shape.first_type != 0 || $urandom_range(0, 3) == 0) begin
        int headers = $urandom_range(1, 5);
        for (int h = 0; h < headers; h++) begin
          shape.extension_words.push_back($urandom_range(0, 30) == 0 ? 0 : $urandom_range(1, 4));
        end
      end
      shape.last_type      = $urandom_range(0, 7) == 0 ? $urandom_range(1, 255) : 0;
      shape.inner_version  = $urandom_range(0, 3) == 0 ? 6 : 4;
      shape.more_fragments = $urandom_range(0, 1);
      shape.offset         = $urandom_range(0, 1) ? 0 : $urandom_range(0, 8191);
      shape.extra_length   = $urandom_range(0, 3) == 0 ? $urandom_range(0, 10) : $urandom_range(8, 1500);
      send(build(shape, $sformatf("random %0d", n)));
    end

    repeat (6) @(posedge clk);
    if (expected.size() != 0) begin
      $display("BENCH FAIL %0d packets not seen", expected.size());
      errors++;
    end
    if (frag_seen[0] == 0 || frag_seen[1] == 0 || frag_seen[2] == 0 || frag_seen[3] == 0) begin
      $display("BENCH FAIL fragment kinds not all seen");
      errors++;
    end
    $display("checked %0d packets, %0d sequenced", checked, sequenced_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
