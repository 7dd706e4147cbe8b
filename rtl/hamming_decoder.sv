// Hamming decoder for one codeword at coding rates 4/5 to 4/8.
module hamming_decoder (
  input  logic [7:0] codeword,
  input  logic [2:0] coding_rate,  // 1 to 4
  output logic [3:0] nibble,
  output logic       uncorrectable
);

  logic [3:0] data;
  logic [3:0] parity;
  logic [3:0] syndrome;
  logic [3:0] flip;

  always_comb begin
    data = codeword[3:0];
    parity[0] = data[0] ^ data[1] ^ data[2];
    parity[1] = data[1] ^ data[2] ^ data[3];
    parity[2] = data[0] ^ data[1] ^ data[3];
    parity[3] = data[0] ^ data[2] ^ data[3];
    syndrome = parity ^ codeword[7:4];
    flip = 4'b0000;
    uncorrectable = 1'b0;

    // Rates 4/5 and 4/6 only detect, so a detected error is reported as uncorrectable
    case (coding_rate)
      3'd1: begin
        uncorrectable = ^codeword[4:0];
      end
      3'd2: begin
        uncorrectable = |syndrome[1:0];
      end
      3'd3: begin
        case (syndrome[2:0])
          3'b101:  flip = 4'b0001;
          3'b111:  flip = 4'b0010;
          3'b011:  flip = 4'b0100;
          3'b110:  flip = 4'b1000;
          default: flip = 4'b0000;
        endcase
      end
      default: begin
        case (syndrome)
          4'b1101: flip = 4'b0001;
          4'b0111: flip = 4'b0010;
          4'b1011: flip = 4'b0100;
          4'b1110: flip = 4'b1000;
          4'b0000, 4'b0001, 4'b0010, 4'b0100, 4'b1000: flip = 4'b0000;
          default: uncorrectable = 1'b1;
        endcase
      end
    endcase

    nibble = data ^ flip;
  end

endmodule
