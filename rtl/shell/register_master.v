// Register master on the bridge clock
//
// Serves the bridge registers itself and passes every other access to its
// domain through a register_crossing, chosen by address bits 15:12. A
// domain whose clock has stopped or that is in reset is answered at once
// with status 0x01, also while we wait for it, so a lost clock never blocks
// the bridge. Each access carries a transfer number, and an acknowledge
// with another number is a late one from an abandoned access and is
// ignored. An abandoned access leaves its request toggle ahead of the
// acknowledge until the domain's reset drops it, and no new access goes to
// that domain before the two agree again.
module register_master (
    input  wire          bridge_clock,
    input  wire          bridge_reset,
    input  wire          power_on_reset,

    input  wire          request_valid,
    input  wire [7:0]    request_opcode,
    input  wire [15:0]   request_address,
    input  wire [31:0]   request_data,
    output reg           response_valid,
    output reg  [7:0]    response_status,
    output reg  [31:0]   response_data,

    output reg  [5:1]    host_domain_reset,

    // domains 1 core, 2 lane_l, 3 lane_r, 4 tx, 5 sdram
    input  wire [5:1]    domain_clock,
    input  wire [5:1]    domain_reset,

    // local buses of domains 1 to 4
    output wire [4:1]    local_strobe,
    output wire [4:1]    local_write,
    output wire [4*12:1] local_address,
    output wire [4*32:1] local_write_data,
    input  wire [4:1]    local_done,
    input  wire [4*32:1] local_read_data,
    input  wire [4:1]    local_error
);

    localparam [7:0] OPCODE_READ  = 8'h52;
    localparam [7:0] OPCODE_WRITE = 8'h57;

    localparam [7:0] STATUS_DONE    = 8'h00;
    localparam [7:0] STATUS_STOPPED = 8'h01;
    localparam [7:0] STATUS_NO_REG  = 8'h02;
    localparam [7:0] STATUS_OPCODE  = 8'h03;

    localparam [31:0] IDENTITY = 32'h41564354;
    localparam [31:0] VERSION  = 32'h00010000;

    // Domain watch
    wire [5:1] clock_running;
    wire [5:1] reset_at_bridge;

    genvar d;
    generate
        for (d = 1; d <= 5; d = d + 1) begin : watch
            /* verilator lint_off PINCONNECTEMPTY */
            clock_activity #(
                .DIVIDE_LOG2    (3),
                .TIMEOUT_CYCLES (64)
            ) monitor (
                .monitored_clock (domain_clock[d]),
                .power_on_reset  (power_on_reset),
                .monitor_clock   (bridge_clock),
                .monitor_reset   (bridge_reset),
                .activity        (),
                .clock_running   (clock_running[d])
            );
            /* verilator lint_on PINCONNECTEMPTY */

            sync_bit #(.RESET_VALUE(1'b1)) reset_sync (
                .clock    (bridge_clock),
                .reset    (bridge_reset),
                .data_in  (domain_reset[d]),
                .data_out (reset_at_bridge[d])
            );
        end
    endgenerate

    wire [5:1] domain_ready = clock_running & ~reset_at_bridge;

    // Crossings
    reg  [4:1] request_toggle;
    reg  [3:0] request_number;
    reg        held_write;
    reg [11:0] held_address;
    reg [31:0] held_data;

    wire [4:1]    acknowledge_toggle;
    wire [4*4:1]  acknowledge_number;
    wire [4*32:1] acknowledge_read_data;
    wire [4:1]    acknowledge_error;

    generate
        for (d = 1; d <= 4; d = d + 1) begin : crossing
            register_crossing link (
                .bridge_clock          (bridge_clock),
                .request_toggle        (request_toggle[d]),
                .request_number        (request_number),
                .request_write         (held_write),
                .request_address       (held_address),
                .request_write_data    (held_data),
                .acknowledge_toggle    (acknowledge_toggle[d]),
                .acknowledge_number    (acknowledge_number[4*d -: 4]),
                .acknowledge_read_data (acknowledge_read_data[32*d -: 32]),
                .acknowledge_error     (acknowledge_error[d]),
                .local_clock           (domain_clock[d]),
                .local_reset           (domain_reset[d]),
                .local_strobe          (local_strobe[d]),
                .local_write           (local_write[d]),
                .local_address         (local_address[12*d -: 12]),
                .local_write_data      (local_write_data[32*d -: 32]),
                .local_done            (local_done[d]),
                .local_read_data       (local_read_data[32*d -: 32]),
                .local_error           (local_error[d])
            );
        end
    endgenerate

    // Access sequencing
    localparam IDLE  = 2'd0;
    localparam ISSUE = 2'd1;
    localparam WAIT  = 2'd2;

    reg  [1:0]  state;
    reg  [2:0]  target;
    reg  [31:0] scratch;
    reg  [31:0] error_count;

    wire [3:0]  request_domain = request_address[15:12];
    wire        opcode_known   = request_opcode == OPCODE_READ || request_opcode == OPCODE_WRITE;
    wire        opcode_write   = request_opcode == OPCODE_WRITE;

    wire        target_ready    = domain_ready[target];
    wire        target_settled  = acknowledge_toggle[target] == request_toggle[target];
    wire [3:0]  target_number   = acknowledge_number[4*target -: 4];
    wire [31:0] target_data     = acknowledge_read_data[32*target -: 32];
    wire        target_error    = acknowledge_error[target];

    // bridge registers
    reg        bridge_hit;
    reg [31:0] bridge_read;

    always @(*) begin
        bridge_hit  = 1'b1;
        bridge_read = 32'd0;
        case (request_address[11:0])
            12'h000: bridge_read = IDENTITY;
            12'h001: bridge_read = VERSION;
            12'h002: bridge_read = scratch;
            12'h003: bridge_read = {26'd0, domain_ready, 1'b0};
            12'h004: bridge_read = {26'd0, host_domain_reset, 1'b0};
            12'h005: bridge_read = error_count;
            default: bridge_hit  = 1'b0;
        endcase
    end

    task respond;
        input [7:0]  status;
        input [31:0] data;
        begin
            response_valid  <= 1'b1;
            response_status <= status;
            response_data   <= (status == STATUS_DONE) ? data : 32'd0;
            if (status != STATUS_DONE)
                error_count <= error_count + 32'd1;
            state <= IDLE;
        end
    endtask

    always @(posedge bridge_clock or posedge bridge_reset) begin
        if (bridge_reset) begin
            state             <= IDLE;
            target            <= 3'd1;
            request_toggle    <= 4'd0;
            request_number    <= 4'd0;
            scratch           <= 32'd0;
            host_domain_reset <= 5'd0;
            error_count       <= 32'd0;
            response_valid    <= 1'b0;
            response_status   <= STATUS_DONE;
            response_data     <= 32'd0;
        end else begin
            response_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_valid) begin
                        if (!opcode_known) begin
                            respond(STATUS_OPCODE, 32'd0);
                        end else if (request_domain == 4'd0) begin
                            if (!bridge_hit) begin
                                respond(STATUS_NO_REG, 32'd0);
                            end else if (opcode_write) begin
                                if (request_address[11:0] == 12'h002)
                                    scratch <= request_data;
                                if (request_address[11:0] == 12'h004)
                                    host_domain_reset <= request_data[5:1];
                                respond(STATUS_DONE, 32'd0);
                            end else begin
                                respond(STATUS_DONE, bridge_read);
                            end
                        end else if (request_domain >= 4'd1 && request_domain <= 4'd4) begin
                            target <= request_domain[2:0];
                            if (!domain_ready[request_domain[2:0]])
                                respond(STATUS_STOPPED, 32'd0);
                            else
                                state <= ISSUE;
                        end else begin
                            respond(STATUS_NO_REG, 32'd0);
                        end
                    end
                end

                // An earlier, abandoned access must settle before a new toggle.
                ISSUE: begin
                    if (!target_ready) begin
                        respond(STATUS_STOPPED, 32'd0);
                    end else if (target_settled) begin
                        request_toggle[target] <= ~request_toggle[target];
                        request_number         <= request_number + 4'd1;
                        state                  <= WAIT;
                    end
                end

                WAIT: begin
                    if (!target_ready)
                        respond(STATUS_STOPPED, 32'd0);
                    else if (target_settled && target_number == request_number)
                        respond(target_error ? STATUS_NO_REG : STATUS_DONE,
                                held_write ? 32'd0 : target_data);
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Access fields stay steady from the toggle to the acknowledge.
    always @(posedge bridge_clock) begin
        if (state == IDLE && request_valid) begin
            held_write   <= opcode_write;
            held_address <= request_address[11:0];
            held_data    <= request_data;
        end
    end

endmodule
