// Configuration packet node of one copy in the chain. Words are registered at
// the south pins and again at the north pins, and in between the node keeps
// the framing, decrements the hop count of every header, takes the packet
// whose hop count arrives as 0, replaces a taken read's second word by the
// register value and applies a taken write when its last word goes out. Taken
// packets that are malformed are counted with their cause and never applied.

module cfo_packet_node (
  input  logic        clk,
  input  logic        rst_n,

  // chain pins
  input  logic        pkt_in_valid,
  input  logic        pkt_in_first,
  input  logic        pkt_in_last,
  input  logic [31:0] pkt_in_data,
  output logic        pkt_out_valid,
  output logic        pkt_out_first,
  output logic        pkt_out_last,
  output logic [31:0] pkt_out_data,

  // register file access
  output logic [7:0]  header_address,
  input  logic        header_known,
  input  logic        header_writable,
  output logic [7:0]  address,
  output logic        write_enable,
  output logic [23:0] write_data,
  input  logic [31:0] read_data,

  // error registers
  output logic [15:0] malformed_count,
  output logic [15:0] dropped_count,
  output logic [2:0]  malformed_cause
);

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;

  localparam logic [2:0] CAUSE_GAP = 3'd1;
  localparam logic [2:0] CAUSE_CUT = 3'd2;
  localparam logic [2:0] CAUSE_LENGTH = 3'd3;
  localparam logic [2:0] CAUSE_OPCODE = 3'd4;
  localparam logic [2:0] CAUSE_ADDRESS = 3'd5;

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers at the south pins
  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic [31:0] input_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pkt_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_first <= pkt_in_first;
    input_last <= pkt_in_last;
    input_data <= pkt_in_data;
  end

  // framing
  // in_frame is set while a frame is open after its first word, and
  // second_word while the open frame has passed exactly one word.
  logic in_frame;
  logic second_word;
  logic header;
  logic follower;
  logic stray;
  logic passed;

  always_comb begin
    header = input_valid & input_first;
    follower = input_valid & ~input_first & in_frame;
    stray = input_valid & ~input_first & ~in_frame;
    passed = header | follower;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= passed & ~input_last;
    end
  end

  always_ff @(posedge clk) begin
    if (passed) begin
      second_word <= header;
    end
  end

  // header of the open packet
  // The register file decodes the address as the header arrives, so that
  // the ends of the packet see registered flags only.
  logic [3:0] hop;
  logic       taken;
  logic       packet_taken;
  logic       packet_read;
  logic       packet_write;
  logic       packet_known;
  logic       packet_writable;

  always_comb begin
    hop = input_data[27:24];
    taken = hop == 4'd0;
    header_address = input_data[23:16];
  end

  always_ff @(posedge clk) begin
    if (header) begin
      packet_taken <= taken;
      packet_read <= input_data[31:28] == OPCODE_READ;
      packet_write <= input_data[31:28] == OPCODE_WRITE;
      packet_known <= header_known;
      packet_writable <= header_writable;
      address <= input_data[23:16];
    end
  end

  // read substitution and write
  logic substitute;

  always_comb begin
    substitute = follower & second_word & packet_taken & packet_read;
    write_enable = follower & second_word & input_last & packet_taken & packet_write & packet_writable;
    write_data = input_data[23:0];
  end

  // ends of taken packets
  // A header can close the open packet early and be a one-word packet
  // itself, so two malformed packets may end at one edge; the later one
  // gives the cause.
  logic       open_end;
  logic       open_malformed;
  logic [2:0] open_cause;
  logic       single_malformed;

  always_comb begin
    open_end = packet_taken & in_frame & (~input_valid | input_first | input_last);
    if (!input_valid) begin
      open_cause = CAUSE_GAP;
    end else if (input_first) begin
      open_cause = CAUSE_CUT;
    end else if (!second_word) begin
      open_cause = CAUSE_LENGTH;
    end else if (!packet_read && !packet_write) begin
      open_cause = CAUSE_OPCODE;
    end else if (packet_read ? !packet_known : !packet_writable) begin
      open_cause = CAUSE_ADDRESS;
    end else begin
      open_cause = 3'd0;
    end
    open_malformed = open_end & (open_cause != 3'd0);
    single_malformed = header & input_last & taken;
  end

  // error registers, saturating
  // The incremented counts are formed from the counters alone and picked
  // late, because the events come from the south pin registers.
  logic [15:0] malformed_plus_one;
  logic [15:0] malformed_plus_two;
  logic [15:0] dropped_plus_one;

  always_comb begin
    malformed_plus_one = (malformed_count == 16'hFFFF) ? malformed_count : malformed_count + 16'd1;
    malformed_plus_two = (malformed_count >= 16'hFFFE) ? 16'hFFFF : malformed_count + 16'd2;
    dropped_plus_one = (dropped_count == 16'hFFFF) ? dropped_count : dropped_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      malformed_count <= '0;
      dropped_count <= '0;
      malformed_cause <= '0;
    end else begin
      if (open_malformed && single_malformed) begin
        malformed_count <= malformed_plus_two;
      end else if (open_malformed || single_malformed) begin
        malformed_count <= malformed_plus_one;
      end
      if (stray) begin
        dropped_count <= dropped_plus_one;
      end
      if (single_malformed) begin
        malformed_cause <= CAUSE_LENGTH;
      end else if (open_malformed) begin
        malformed_cause <= open_cause;
      end
    end
  end

  // output registers at the north pins
  logic [31:0] output_data;

  always_comb begin
    output_data = input_data;
    if (header) begin
      output_data[27:24] = hop - 4'd1;
    end
    if (substitute) begin
      output_data = read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pkt_out_valid <= 1'b0;
    end else begin
      pkt_out_valid <= passed;
    end
  end

  always_ff @(posedge clk) begin
    pkt_out_first <= header;
    pkt_out_last <= passed & input_last;
    pkt_out_data <= output_data;
  end

endmodule
