`timescale 1ns/1ps

package lsu_tb_pkg;

  // AHB REGISTER MAP
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_LOADS       = 12'h010;
  localparam logic [11:0] REG_STORES      = 12'h014;
  localparam logic [11:0] REG_MISSES      = 12'h018;
  localparam logic [11:0] REG_VICTIMS     = 12'h01C;
  localparam logic [11:0] REG_EARLY_ALLOC = 12'h020;
  localparam logic [11:0] REG_EARLY_VALID = 12'h024;
  localparam logic [11:0] REG_EARLY_FAIL  = 12'h028;
  localparam logic [11:0] REG_PRED_DROP   = 12'h02C;
  localparam logic [11:0] REG_PARITY      = 12'h030;

  localparam logic [31:0] CTRL_EARLY_EN   = 32'h1;
  localparam logic [31:0] CTRL_TRAIN_EN   = 32'h2;
  localparam logic [31:0] CTRL_PRED_FLUSH = 32'h4;
  localparam logic [31:0] CTRL_PAR_INJ    = 32'h8;
  localparam logic [31:0] CTRL_PRED_STRICT = 32'h10;

  // AHB master outcome of one access
  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_LOST  = 2;

  // OPS
  typedef enum logic [3:0] {
    OP_LOAD  = 4'd0,
    OP_STORE = 4'd1,
    OP_ALU   = 4'd2,
    OP_TRAIN = 4'd3,
    OP_FLUSH = 4'd4,
    OP_WRONG = 4'd5,   // window copy only, on a path that a flush discards
    OP_GAP   = 4'd6,
    OP_MARK  = 4'd7,
    OP_FINAL = 4'd8,   // expected final register value
    OP_CTRL  = 4'd9,   // write of CTRL with the value in aux
    OP_END   = 4'd15
  } op_kind_e;

  typedef struct {
    op_kind_e     kind;
    logic [5:0]   tag;
    logic [35:1]  pc;
    logic [4:0]   base_reg;
    logic [11:0]  offset;
    logic [1:0]   size;
    logic         sgn;
    logic [4:0]   dst;
    logic         win;
    logic [63:0]  data;
    logic [63:0]  exp_data;
    logic [35:0]  exp_addr;
    logic         exp_fault;
    logic         exp_discard;   // younger than a misaligned op, before the flush that ends it
    logic         has_exp;
    logic [7:0]   aux;
  } op_t;

  // Field layout of one line of a case file, shared with model/lsu_model.py
  function automatic op_t unpack_op(logic [255:0] word);
    op_t op;
    op.kind      = op_kind_e'(word[3:0]);
    op.tag       = word[9:4];
    op.pc        = word[44:10];
    op.base_reg  = word[49:45];
    op.offset    = word[61:50];
    op.size      = word[63:62];
    op.sgn       = word[64];
    op.dst       = word[69:65];
    op.win       = word[70];
    op.data      = word[135:72];
    op.exp_data  = word[199:136];
    op.exp_addr  = word[235:200];
    op.exp_fault = word[236];
    op.exp_discard = word[237];
    op.has_exp   = 1'b1;
    op.aux       = word[247:240];
    return op;
  endfunction

  function automatic op_t blank_op(op_kind_e kind);
    op_t op;
    op.kind      = kind;
    op.tag       = '0;
    op.pc        = '0;
    op.base_reg  = '0;
    op.offset    = '0;
    op.size      = '0;
    op.sgn       = 1'b0;
    op.dst       = '0;
    op.win       = 1'b0;
    op.data      = '0;
    op.exp_data  = '0;
    op.exp_addr  = '0;
    op.exp_fault = 1'b0;
    op.exp_discard = 1'b0;
    op.has_exp   = 1'b0;
    op.aux       = '0;
    return op;
  endfunction

  // RANDOM NUMBERS
  // splitmix64, so that runs repeat whatever the simulator does with $urandom
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  class prng;
    logic [63:0] state;
    function new(logic [63:0] seed);
      state = seed;
    endfunction
    function logic [63:0] next64();
      state = state + 64'h9E3779B97F4A7C15;
      return mix64(state);
    endfunction
    function int below(int limit);
      logic [63:0] value;
      value = next64();
      return int'(value[62:32] % 31'(limit));
    endfunction
    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // MEMORY CONTENT
  // Initial content of every doubleword, a hash of its index (address bits 35:3)
  function automatic logic [63:0] init_dword(logic [32:0] index);
    logic [63:0] x;
    x = {31'd0, index} * 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 29);
    return x;
  endfunction

  logic [63:0] l2_mem [logic [32:0]];     // L2 copy, written by victims
  logic [63:0] arch_mem [logic [32:0]];   // program-order memory image, falls back to the L2 copy

  typedef struct {
    logic [32:0] index;
    logic [63:0] old_value;
  } store_log_t;

  store_log_t store_log [$];

  bit filled [logic [29:0]];              // lines filled since the last core reset and not written back

  function automatic logic [63:0] l2_read(logic [32:0] index);
    if (l2_mem.exists(index))
      return l2_mem[index];
    return init_dword(index);
  endfunction

  function automatic logic [63:0] arch_read(logic [32:0] index);
    if (arch_mem.exists(index))
      return arch_mem[index];
    return l2_read(index);
  endfunction

  function automatic void arch_write(logic [32:0] index, logic [63:0] value);
    store_log_t entry;
    entry.index = index;
    entry.old_value = arch_read(index);
    store_log.push_back(entry);
    if (store_log.size() > 64)
      void'(store_log.pop_front());
    arch_mem[index] = value;
  endfunction

  // Dirty data lost in the block (core reset, tag parity error)
  function automatic void arch_forget_all();
    arch_mem.delete();
    store_log.delete();
  endfunction

  function automatic void arch_forget_line(logic [29:0] line);
    for (int d = 0; d < 8; d++)
      if (arch_mem.exists({line, 3'(d)}))
        arch_mem.delete({line, 3'(d)});
    store_log.delete();
  endfunction

  function automatic logic [511:0] arch_line(logic [29:0] line);
    logic [511:0] data;
    for (int d = 0; d < 8; d++)
      data[64*d +: 64] = arch_read({line, 3'(d)});
    return data;
  endfunction

  function automatic logic [511:0] l2_line(logic [29:0] line);
    logic [511:0] data;
    for (int d = 0; d < 8; d++)
      data[64*d +: 64] = l2_read({line, 3'(d)});
    return data;
  endfunction

  // A victim carries the line as it stood after some store no older than
  // the last few, because stores held behind the missing op are not in it yet.
  function automatic bit victim_matches(logic [29:0] line, logic [511:0] data, int depth);
    logic [511:0] image;
    image = arch_line(line);
    if (image == data)
      return 1'b1;
    for (int j = store_log.size() - 1; j >= 0 && j >= store_log.size() - depth; j--) begin
      if (store_log[j].index[32:3] == line) begin
        image[64*store_log[j].index[2:0] +: 64] = store_log[j].old_value;
        if (image == data)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // LOAD AND STORE SEMANTICS
  function automatic logic [35:0] op_address(logic [63:0] base, logic [11:0] offset);
    logic [63:0] sum;
    sum = base + {{52{offset[11]}}, offset};
    return sum[35:0];
  endfunction

  function automatic bit misaligned(logic [35:0] addr, logic [1:0] size);
    case (size)
      2'd0: return 1'b0;
      2'd1: return addr[0];
      2'd2: return addr[1:0] != 2'b00;
      default: return addr[2:0] != 3'b000;
    endcase
  endfunction

  function automatic logic [63:0] extract(logic [63:0] dword, logic [2:0] byte_offset, logic [1:0] size, logic sgn);
    logic [63:0] shifted;
    shifted = dword >> (8 * byte_offset);
    case (size)
      2'd0: return sgn ? {{56{shifted[7]}}, shifted[7:0]} : {56'd0, shifted[7:0]};
      2'd1: return sgn ? {{48{shifted[15]}}, shifted[15:0]} : {48'd0, shifted[15:0]};
      2'd2: return sgn ? {{32{shifted[31]}}, shifted[31:0]} : {32'd0, shifted[31:0]};
      default: return shifted;
    endcase
  endfunction

  function automatic logic [63:0] merge(logic [63:0] dword, logic [2:0] byte_offset, logic [1:0] size, logic [63:0] data);
    logic [63:0] mask;
    case (size)
      2'd0: mask = 64'hFF;
      2'd1: mask = 64'hFFFF;
      2'd2: mask = 64'hFFFF_FFFF;
      default: mask = '1;
    endcase
    mask = mask << (8 * byte_offset);
    return (dword & ~mask) | ((data << (8 * byte_offset)) & mask);
  endfunction

  // ERRORS
  longint cycle = 0;        // core edges since time zero
  int     error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

endpackage
