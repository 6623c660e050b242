// APB register bridge

module adm_apb (
    input  wire        pclk_apb,
    input  wire        prst,
    input  wire        clk,
    input  wire        rst,
    input  wire        apb_sel,
    // The bridge starts on the setup phase and ready is high only in an
    // access phase, so the enable adds nothing.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        apb_write,
    input  wire [11:0] apb_addr,
    input  wire [31:0] apb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        core_ready,
    input  wire [3:0]  epoch,
    input  wire [31:0] drop_count0,
    input  wire [31:0] drop_count1,
    input  wire [31:0] drop_count2,
    input  wire [31:0] drop_count3,
    output reg  [15:0] epoch_len,
    output reg         thr_req,
    output reg  [2:0]  thr_qbank,
    output reg  [5:0]  thr_qword,
    output reg  [25:0] thr_value,
    input  wire        thr_issued,
    output reg  [31:0] apb_rdata,
    output reg         apb_ready_q,
    output reg         apb_slverr
);

    localparam [15:0] EPOCH_LEN_RESET = 16'd1024;

    // APB clock half
    localparam [1:0] P_DRAIN = 2'd0;
    localparam [1:0] P_IDLE = 2'd1;
    localparam [1:0] P_REQUEST = 2'd2;
    localparam [1:0] P_DONE = 2'd3;

    reg [1:0]  p_state;
    reg        p_drain;
    reg [1:0]  quiet;
    reg        p_settled;
    reg        req;
    reg [11:2] req_addr;
    reg        req_write;
    reg [25:0] req_wdata;

    reg        ack;
    reg [31:0] core_rdata;
    wire       ack_seen;
    wire       core_ready_seen;

    // Keep both synchronizers out of the APB reset so that they show the
    // core's real state in the first cycle after that reset ends.
    adm_sync u_sync_ack (
        .clk(pclk_apb),
        .rst(1'b0),
        .d(ack),
        .q(ack_seen)
    );

    adm_sync u_sync_ready (
        .clk(pclk_apb),
        .rst(1'b0),
        .d(core_ready),
        .q(core_ready_seen)
    );

    // Wait for the acknowledge to fall before the next request
    // After an APB reset or an aborted request the acknowledge may still be on
    // its way through the synchronizer, so four quiet cycles are required there
    // and one after a normal transfer, whose acknowledge was already seen.
    always @(posedge pclk_apb) begin
        if (prst) begin
            p_state <= P_DRAIN;
            p_drain <= 1'b1;
            quiet <= 2'd0;
            p_settled <= 1'b0;
            req <= 1'b0;
            apb_ready_q <= 1'b0;
            apb_slverr <= 1'b0;
            apb_rdata <= 32'd0;
        end else begin
            case (p_state)
                P_DRAIN: begin
                    if (apb_sel && !core_ready_seen) begin
                        apb_ready_q <= 1'b1;
                        apb_slverr <= 1'b1;
                        apb_rdata <= 32'd0;
                        p_state <= P_DONE;
                    end
                    if (ack_seen) begin
                        quiet <= p_settled ? 2'd3 : 2'd0;
                    end else if (quiet == 2'd3) begin
                        p_state <= P_IDLE;
                    end else begin
                        quiet <= quiet + 2'd1;
                    end
                end
                P_IDLE: begin
                    if (apb_sel && !core_ready_seen) begin
                        apb_ready_q <= 1'b1;
                        apb_slverr <= 1'b1;
                        apb_rdata <= 32'd0;
                        p_drain <= 1'b0;
                        p_state <= P_DONE;
                    end else if (apb_sel) begin
                        req <= 1'b1;
                        p_state <= P_REQUEST;
                    end
                end
                P_REQUEST: begin
                    if (ack_seen) begin
                        req <= 1'b0;
                        apb_ready_q <= 1'b1;
                        apb_slverr <= 1'b0;
                        apb_rdata <= core_rdata;
                        p_drain <= 1'b1;
                        p_settled <= 1'b1;
                        quiet <= 2'd3;
                        p_state <= P_DONE;
                    end else if (!core_ready_seen) begin
                        req <= 1'b0;
                        apb_ready_q <= 1'b1;
                        apb_slverr <= 1'b1;
                        apb_rdata <= 32'd0;
                        p_drain <= 1'b1;
                        p_settled <= 1'b0;
                        quiet <= 2'd0;
                        p_state <= P_DONE;
                    end
                end
                default: begin
                    apb_ready_q <= 1'b0;
                    p_state <= p_drain ? P_DRAIN : P_IDLE;
                end
            endcase
        end
    end

    // Hold the access stable while the request is up
    always @(posedge pclk_apb) begin
        if (p_state == P_IDLE && apb_sel) begin
            req_addr <= apb_addr[11:2];
            req_write <= apb_write;
            req_wdata <= apb_wdata[25:0];
        end
    end

    // Core clock half
    localparam [1:0] C_IDLE = 2'd0;
    localparam [1:0] C_THRESHOLD = 2'd1;
    localparam [1:0] C_ACK = 2'd2;

    reg [1:0] c_state;
    reg       orphan;
    wire      req_seen;

    adm_sync u_sync_req (
        .clk(clk),
        .rst(rst),
        .d(req),
        .q(req_seen)
    );

    // Decode the held address
    wire [9:0] word = req_addr[11:2];
    wire       is_threshold = req_addr[11];
    wire       is_epoch_len = (word == 10'h000);
    wire       is_status = (word == 10'h001);
    wire       is_drop = (word[9:2] == 8'h01);

    reg [31:0] read_value;

    always @* begin
        read_value = 32'd0;
        if (is_epoch_len) begin
            read_value = {16'd0, epoch_len};
        end else if (is_status) begin
            read_value = {24'd0, epoch, 3'd0, core_ready};
        end else if (is_drop) begin
            case (word[1:0])
                2'd0: read_value = drop_count0;
                2'd1: read_value = drop_count1;
                2'd2: read_value = drop_count2;
                default: read_value = drop_count3;
            endcase
        end
    end

    // Queue index of a threshold address
    wire [8:0] thr_queue = req_addr[10:2];

    always @(posedge clk) begin
        if (rst) begin
            c_state <= C_IDLE;
            ack <= 1'b0;
            core_rdata <= 32'd0;
            epoch_len <= EPOCH_LEN_RESET;
            thr_req <= 1'b0;
        end else begin
            case (c_state)
                C_IDLE: begin
                    if (req_seen && core_ready) begin
                        if (!req_write) begin
                            core_rdata <= read_value;
                            ack <= 1'b1;
                            c_state <= C_ACK;
                        end else if (is_threshold) begin
                            core_rdata <= 32'd0;
                            thr_req <= 1'b1;
                            c_state <= C_THRESHOLD;
                        end else begin
                            if (is_epoch_len) begin
                                epoch_len <= req_wdata[15:0];
                            end
                            core_rdata <= 32'd0;
                            ack <= 1'b1;
                            c_state <= C_ACK;
                        end
                    end
                end
                C_THRESHOLD: begin
                    if (thr_issued) begin
                        thr_req <= 1'b0;
                        ack <= req_seen & ~orphan;
                        c_state <= (req_seen && !orphan) ? C_ACK : C_IDLE;
                    end
                end
                default: begin
                    if (!req_seen) begin
                        ack <= 1'b0;
                        c_state <= C_IDLE;
                    end
                end
            endcase
        end
    end

    // Note a request that falls while its threshold write waits
    // An APB reset drops the request, and the write must then finish without
    // an acknowledge, even if a new request is already up.
    always @(posedge clk) begin
        if (rst || c_state != C_THRESHOLD) begin
            orphan <= 1'b0;
        end else if (!req_seen) begin
            orphan <= 1'b1;
        end
    end

    // Hold the threshold write until issue takes it
    always @(posedge clk) begin
        if (c_state == C_IDLE && req_seen && core_ready && req_write && is_threshold) begin
            thr_qbank <= thr_queue[2:0] ^ thr_queue[5:3] ^ thr_queue[8:6];
            thr_qword <= thr_queue[8:3];
            thr_value <= req_wdata[25:0];
        end
    end

endmodule
