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
  int        window_reads = 0;

  assign usb_data = usb_oe_n ? 8'bz : head;

  always @(posedge usb_clk) begin
    if (!usb_rd_n && !oe_before) tb_fail("usb_rd_n low without usb_oe_n low a cycle before", $time);
    if (!usb_wr_n && !usb_oe_n) tb_fail("usb_wr_n low while the chip drives usb_data", $time);
    if (!usb_siwu_n) tb_fail("usb_siwu_n low", $time);

    // Two drivers on usb_data resolve to their OR in Verilator, so the bridge
    // driving against the chip shows as a byte other than the chip's own.
    if (!usb_oe_n && usb_data != head) tb_fail("usb_data driven by the bridge while usb_oe_n is low", $time);

    // The bridge sees usb_rxf_n a cycle late, so it must stop usb_rd_n
    // before it knows that the eighth byte has gone. A request is read in
    // one usb_oe_n window, and a ninth read or a short window means a byte
    // of the next request taken or one of this request left behind. A
    // window with no read is one that a bridge reset ended before the
    // request's first byte.
    if (!usb_rd_n && !usb_rxf_n) begin
      tb_usb_read($time);
      window_reads++;
      if (window_reads > 8) tb_fail("usb_rd_n took a ninth byte in one usb_oe_n window", $time);
    end
    if (usb_oe_n && oe_before && window_reads != 0 && window_reads != 8)
      tb_fail($sformatf("usb_oe_n went high after %0d bytes, not one request of 8", window_reads), $time);
    if (usb_oe_n) window_reads = 0;
    if (!usb_wr_n && !usb_txe_n) tb_usb_write({24'd0, usb_data}, $time);
    oe_before = !usb_oe_n;

    next = tb_usb_next($time);
    #(CLOCK_TO_OUTPUT_FS);
    head = next[7:0];
    usb_rxf_n = next[8];
    usb_txe_n = next[9];
  end

endmodule
