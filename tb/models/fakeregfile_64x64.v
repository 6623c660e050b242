// Register file model, 64 x 64

module fakeregfile_64x64 (
    input             rclk,
    input             wclk,
    input             ren_in,
    input      [5:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wen_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] mem [0:63];
    integer index;

    // Read on the read clock, old word on a same-edge write
    always @(posedge rclk) begin
        if (ren_in === 1'b1) begin
            rdata_out <= mem[raddr_in];
        end
        else if (ren_in !== 1'b0) begin
            rdata_out <= {64{1'bx}};
        end
    end

    // Write the masked bits on the write clock
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
        else if (wen_in !== 1'b0 && ^waddr_in !== 1'bx) begin
            mem[waddr_in] <= {64{1'bx}};
        end
        else if (wen_in !== 1'b0) begin
            for (index = 0; index < 64; index = index + 1) begin
                mem[index] <= {64{1'bx}};
            end
        end
    end

`ifdef REGFILE_GATE_CHECK
    // Each clock pin may pulse only in a cycle whose enable is high, outside
    // shift. The define names the design's top, whose rst_n and scan_en the
    // check reads. The bench never shifts, and nothing is judged while scan_en
    // is high or before the first release of rst_n, because gate-level runs
    // start from random state.
    wire check_reset_n = `REGFILE_GATE_CHECK.rst_n;
    wire check_scan_en = `REGFILE_GATE_CHECK.scan_en;
    reg  check_reset_seen;
    reg  check_armed;
    realtime read_change_time;
    realtime write_change_time;
    reg  read_enable_prior;
    reg  read_enable_now;
    reg  write_enable_prior;
    reg  write_enable_now;
    integer read_pulses;
    integer write_pulses;

    initial begin
        check_reset_seen = 1'b0;
        check_armed = 1'b0;
        read_change_time = -1.0;
        write_change_time = -1.0;
        read_enable_now = ren_in;
        write_enable_now = wen_in;
        read_pulses = 0;
        write_pulses = 0;
    end

    // Arm at the first release of the core reset after time 0
    always @(negedge check_reset_n) begin
        if ($realtime > 0.0) begin
            check_reset_seen = 1'b1;
        end
    end

    always @(posedge check_reset_n) begin
        if ($realtime > 0.0 && check_reset_seen) begin
            check_armed = 1'b1;
        end
    end

    // Keep each enable as it stood before the current time step. Without
    // delays the enable changes in the same step as the clock edge, in either
    // order, while the gate latched the value of the low phase before it.
    always @(ren_in) begin
        if ($realtime != read_change_time) begin
            read_enable_prior = read_enable_now;
            read_change_time = $realtime;
        end
        read_enable_now = ren_in;
    end

    always @(wen_in) begin
        if ($realtime != write_change_time) begin
            write_enable_prior = write_enable_now;
            write_change_time = $realtime;
        end
        write_enable_now = wen_in;
    end

    // Check every pulse against the enable of its low phase
    always @(posedge rclk) begin
        if (check_armed && check_scan_en === 1'b0) begin
            read_pulses = read_pulses + 1;
            if ((read_change_time == $realtime ? read_enable_prior : read_enable_now) !== 1'b1) begin
                $error("regfile gate check: rclk pulsed at %0.3f ns without ren_in high before the edge", $realtime);
            end
        end
    end

    always @(posedge wclk) begin
        if (check_armed && check_scan_en === 1'b0) begin
            write_pulses = write_pulses + 1;
            if ((write_change_time == $realtime ? write_enable_prior : write_enable_now) !== 1'b1) begin
                $error("regfile gate check: wclk pulsed at %0.3f ns without wen_in high before the edge", $realtime);
            end
        end
    end

    final begin
        $display("regfile gate check: %m checked %0d rclk and %0d wclk pulses", read_pulses, write_pulses);
    end
`endif

endmodule
