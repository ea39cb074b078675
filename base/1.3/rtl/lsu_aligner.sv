// Byte select and sign extension of a loaded doubleword.
module lsu_aligner (
    input  logic [63:0] dword,
    input  logic [2:0]  offset,
    input  logic [1:0]  size,
    input  logic        sign,
    output logic [63:0] value
);

    logic [63:0] shifted;
    logic        sign_bit;

    // SHIFT
    assign shifted = dword >> {offset, 3'b000};

    // EXTEND
    always_comb begin
        case (size)
            2'd0: sign_bit = shifted[7];
            2'd1: sign_bit = shifted[15];
            2'd2: sign_bit = shifted[31];
            default: sign_bit = shifted[63];
        endcase
        sign_bit = sign_bit & sign;

        case (size)
            2'd0: value = {{56{sign_bit}}, shifted[7:0]};
            2'd1: value = {{48{sign_bit}}, shifted[15:0]};
            2'd2: value = {{32{sign_bit}}, shifted[31:0]};
            default: value = shifted;
        endcase
    end

endmodule
