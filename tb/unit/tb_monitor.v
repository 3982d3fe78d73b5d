`timescale 1ns/1ps
module tb_monitor;
    reg core = 0, lane = 0, por = 1, core_reset = 1, lane_on = 1;
    always #10 core = ~core;
    always #5.555 if (lane_on) lane = ~lane;
    wire stopped, hold;
    lane_monitor dut (.lane_clock(lane), .power_on_reset(por), .core_clock(core), .core_reset(core_reset),
                      .side_stopped(stopped), .lane_hold_reset(hold));
    integer errors = 0; time t0, t1;
    initial begin
        #100 por = 0; core_reset = 0;
        wait (!stopped); t1 = $time;
        $display("up after %0t ns", t1/1000);
        if (t1 < 11000 || t1 > 12500) begin $display("ERROR power-on hold %0t", t1); errors = errors + 1; end
        #20000 lane_on = 0; t0 = $time;
        wait (stopped); t1 = $time;
        $display("stopped after %0t ns", (t1 - t0)/1000);
        if (t1 - t0 > 10000) begin $display("ERROR slow loss"); errors = errors + 1; end
        if (!hold) begin $display("ERROR no hold while stopped"); errors = errors + 1; end
        #30000 lane_on = 1; t0 = $time;
        #5000 lane_on = 0; #3000 lane_on = 1; t0 = $time;   // a gap restarts the 10 us
        wait (!stopped); t1 = $time;
        $display("back after %0t ns", (t1 - t0)/1000);
        if (t1 - t0 < 10000 + 1280 || t1 - t0 > 17000) begin $display("ERROR return time"); errors = errors + 1; end
        #50000;
        if (stopped) begin $display("ERROR stopped while running"); errors = errors + 1; end
        $display("%s monitor errors=%0d", errors ? "FAIL" : "PASS", errors); $finish;
    end
endmodule
