package mayapple_bench_pkg;

  localparam int STREAMS = 4;
  localparam int SLICES = 4;
  localparam int ENTRIES = 32;
  localparam int GROUPS = 64;
  localparam int CAUSES = 7;

  localparam int MALFORMED = 0;
  localparam int DISABLED = 1;
  localparam int NOT_MEMBER = 2;
  localparam int DUPLICATE = 3;
  localparam int CONFLICT = 4;
  localparam int SAME_STREAM = 5;
  localparam int FLUSHED = 6;

  localparam bit FP32 = 1'b0;
  localparam bit BF16 = 1'b1;

  localparam logic [11:0] STATUS = 12'h200;
  localparam logic [11:0] DROP_COUNT = 12'h204;
  localparam logic [11:0] OPEN_LINES = 12'h220;
  localparam logic [11:0] ENTRY_FLUSH = 12'h230;
  localparam logic [11:0] ENTRY_FREE = 12'h234;
  localparam logic [11:0] ID = 12'h238;
  localparam logic [31:0] ID_VALUE = 32'h4D41_0001;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // a whole line: beat 0 in [255:0], beat 1 in [511:256]
  typedef logic [511:0] line_data_t;

  // one FP32 partial sum per line element, element j in [32*j +: 32]
  typedef logic [1023:0] line_sums_t;

  function automatic string cause_name(int cause);
    case (cause)
      MALFORMED: return "MALFORMED";
      DISABLED: return "DISABLED";
      NOT_MEMBER: return "NOT_MEMBER";
      DUPLICATE: return "DUPLICATE";
      CONFLICT: return "CONFLICT";
      SAME_STREAM: return "SAME_STREAM";
      FLUSHED: return "FLUSHED";
      default: return "?";
    endcase
  endfunction

  // hash
  function automatic logic [6:0] line_hash(logic [33:0] line);
    return line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ {1'b0, line[33:28]};
  endfunction

  function automatic int slice_of(logic [33:0] line);
    logic [6:0] folded;
    folded = line_hash(line);
    return int'(folded[1:0]);
  endfunction

  function automatic int entry_of(logic [33:0] line);
    logic [6:0] folded;
    folded = line_hash(line);
    return int'(folded[6:2]);
  endfunction

  // line address with the given tag in bits [33:7] that lands on slice and entry
  function automatic logic [33:0] line_for(int slice, int entry, logic [26:0] tag);
    logic [33:0] line;
    logic [6:0] target;
    line = {tag, 7'd0};
    target = {entry[4:0], slice[1:0]};
    line[6:0] = target ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ {1'b0, line[33:28]};
    return line;
  endfunction

  function automatic int popcount(logic [31:0] mask);
    return $countones(mask);
  endfunction

  // port of the given rank in a member mask
  function automatic int port_of(logic [31:0] mask, int rank);
    int port;
    int seen;
    port = 0;
    seen = 0;
    while (port < 32) begin
      if (mask[port]) begin
        if (seen == rank) begin
          return port;
        end
        seen++;
      end
      port++;
    end
    return -1;
  endfunction

  function automatic logic [31:0] flush_subnormal(logic [31:0] value);
    if (value[30:23] == 8'd0) begin
      return {value[31], 31'd0};
    end
    return value;
  endfunction

  function automatic bit is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic bit is_infinite(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 23'd0;
  endfunction

  function automatic int elements_of(bit format);
    return (format == BF16) ? 32 : 16;
  endfunction

  // Class methods are not inlined by Verilator, which keeps the bench's build small.
  class arithmetic;

    // fp32 addition, round to nearest even, flush to zero
    static function automatic logic [31:0] fp32_add(logic [31:0] first, logic [31:0] second);
      logic [31:0] a;
      logic [31:0] b;
      logic [51:0] major;
      logic [51:0] minor;
      logic [51:0] total;
      logic [24:0] kept;
      logic round_bit;
      logic sticky;
      int distance;
      int leading;
      int exponent;

      a = flush_subnormal(first);
      b = flush_subnormal(second);
      if (is_nan(a) || is_nan(b)) begin
        return QUIET_NAN;
      end
      if (is_infinite(a) && is_infinite(b)) begin
        return (a == b) ? a : QUIET_NAN;
      end
      if (is_infinite(a)) begin
        return a;
      end
      if (is_infinite(b)) begin
        return b;
      end
      if (a[30:0] == 31'd0 && b[30:0] == 31'd0) begin
        return {a[31] & b[31], 31'd0};
      end
      if (a[30:0] == 31'd0) begin
        return b;
      end
      if (b[30:0] == 31'd0) begin
        return a;
      end

      // larger magnitude in a
      if (b[30:0] > a[30:0]) begin
        {a, b} = {b, a};
      end

      // align with 26 extra bits and a sticky bit
      distance = int'(a[30:23]) - int'(b[30:23]);
      major = {2'b00, 1'b1, a[22:0], 26'd0};
      minor = {2'b00, 1'b1, b[22:0], 26'd0};
      if (distance >= 50) begin
        minor = 52'd1;
      end else if (distance > 0) begin
        sticky = |(minor & ((52'd1 << distance) - 52'd1));
        minor = (minor >> distance) | {51'd0, sticky};
      end
      total = (a[31] == b[31]) ? major + minor : major - minor;
      if (total == 52'd0) begin
        return 32'd0;
      end

      // normalize and round
      leading = 51;
      while (!total[leading]) begin
        leading--;
      end
      kept = {1'b0, 24'(total >> (leading - 23))};
      round_bit = total[leading - 24];
      sticky = |(total & ((52'd1 << (leading - 24)) - 52'd1));
      exponent = leading + int'(a[30:23]) - 49;
      if (round_bit && (sticky || kept[0])) begin
        kept = kept + 25'd1;
      end
      if (kept[24]) begin
        kept = kept >> 1;
        exponent++;
      end
      if (exponent >= 255) begin
        return {a[31], 8'hFF, 23'd0};
      end
      if (exponent <= 0) begin
        return {a[31], 31'd0};
      end
      return {a[31], exponent[7:0], kept[22:0]};
    endfunction

    static function automatic logic [15:0] bf16_round(logic [31:0] value);
      logic [31:0] rounded;
      if (value[30:23] == 8'hFF) begin
        return (value[22:0] != 23'd0) ? 16'h7FC0 : {value[31], 15'h7F80};
      end
      if (value[30:23] == 8'd0) begin
        return {value[31], 15'd0};
      end
      rounded = value + 32'h7FFF + {31'd0, value[16]};
      return rounded[31:16];
    endfunction

    static function automatic logic [31:0] element_of(line_data_t data, bit format, int index);
      if (format == BF16) begin
        return {data[16*index +: 16], 16'd0};
      end
      return data[32*index +: 32];
    endfunction

    // the contribution of rank 0 passes the adder with an addend of -0.0
    static function automatic line_sums_t accumulate(line_sums_t sums, line_data_t data, bit format, bit first);
      line_sums_t next;
      next = '0;
      for (int index = 0; index < elements_of(format); index++) begin
        next[32*index +: 32] = fp32_add(first ? NEGATIVE_ZERO : sums[32*index +: 32], element_of(data, format, index));
      end
      return next;
    endfunction

    static function automatic line_data_t line_result(line_sums_t sums, bit format);
      line_data_t data;
      data = '0;
      for (int index = 0; index < elements_of(format); index++) begin
        if (format == BF16) begin
          data[16*index +: 16] = bf16_round(sums[32*index +: 32]);
        end else begin
          data[32*index +: 32] = sums[32*index +: 32];
        end
      end
      return data;
    endfunction

  endclass

endpackage
