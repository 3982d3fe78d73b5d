// One byte step of the overhead CRC-8 (x^8 + x^2 + x + 1, most significant bit first)
module crc8 (
    input  wire [7:0] crc,
    input  wire [7:0] data,
    output reg  [7:0] next
);

    integer b;

    always @(*) begin
        next = crc;
        for (b = 7; b >= 0; b = b - 1)
            next = {next[6:0], 1'b0} ^ ((next[7] ^ data[b]) ? 8'h07 : 8'h00);
    end

endmodule
