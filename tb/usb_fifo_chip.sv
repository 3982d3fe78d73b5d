// USB FIFO bridge chip, synchronous FIFO mode
`timescale 1fs / 1fs

module usb_fifo_chip (
    input  wire       usb_clk,
    input  wire       usb_rd_n,
    input  wire       usb_wr_n,
    input  wire       usb_oe_n,
    input  wire       usb_siwu_n,
    output reg        usb_rxf_n = 1'b1,
    output reg        usb_txe_n = 1'b1,
    inout  wire [7:0] usb_data
);

  import "DPI-C" function void tb_usb_read(input longint now_fs);
  import "DPI-C" function void tb_usb_write(input int data, input longint now_fs);
  import "DPI-C" function int tb_usb_next(input longint now_fs);
  import "DPI-C" function void tb_fail(input string message, input longint now_fs);

  // outputs change this long after the rising edge of usb_clk
  localparam longint CLOCK_TO_OUTPUT_FS = 5_000_000;

  reg  [7:0] head = 8'h00;
  reg        oe_before = 1'b0;
  int        next;

  assign usb_data = usb_oe_n ? 8'bz : head;

  always @(posedge usb_clk) begin
    if (!usb_rd_n && !oe_before) tb_fail("usb_rd_n low without usb_oe_n low a cycle before", $time);
    if (!usb_wr_n && !usb_oe_n) tb_fail("usb_wr_n low while the chip drives usb_data", $time);
    if (!usb_siwu_n) tb_fail("usb_siwu_n low", $time);

    // Two drivers on usb_data resolve to their OR in Verilator, so the bridge
    // driving against the chip shows as a byte other than the chip's own.
    if (!usb_oe_n && usb_data != head) tb_fail("usb_data driven by the bridge while usb_oe_n is low", $time);

    if (!usb_rd_n && !usb_rxf_n) tb_usb_read($time);
    if (!usb_wr_n && !usb_txe_n) tb_usb_write({24'd0, usb_data}, $time);
    oe_before = !usb_oe_n;

    next = tb_usb_next($time);
    #(CLOCK_TO_OUTPUT_FS);
    head = next[7:0];
    usb_rxf_n = next[8];
    usb_txe_n = next[9];
  end

endmodule
