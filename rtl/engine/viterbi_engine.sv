// Viterbi engine of one level: depuncturing, branch metrics, 64 add-compare-
// select units at one trellis step a cycle, trace-forward with best-state
// trace-back over 64-step blocks, and re-encoding into decision words. The
// control ports and the configuration latch run on the free clock; the rest
// runs on a clock gated by ctl_enable, BIST activity or test_mode.
module viterbi_engine (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  cfg_period_a,
    input  logic [31:0] cfg_pattern_a,
    input  logic [3:0]  cfg_period_b,
    input  logic [31:0] cfg_pattern_b,
    input  logic [23:0] cfg_tail,
    input  logic [13:0] cfg_steps_a,
    input  logic [13:0] cfg_steps_b,
    input  logic        cfg_final,

    input  logic        ctl_start,
    input  logic        ctl_enable,
    output logic        ctl_done,

    input  logic        metric_valid,
    input  logic [63:0] metric_word,
    output logic        metric_ready,

    output logic        decision_write,
    output logic [8:0]  decision_address,
    output logic [31:0] decision_data,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        mbist_start,
    output logic        mbist_done,
    output logic        mbist_fail
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] LOAD = 2'd1;
    localparam logic [1:0] RUN  = 2'd2;

    // The survivor memory holds 256 steps. Step 64b + 256 + j overwrites the
    // word that trace-back reads j-th in block b, and the last six words of a
    // block to be overwritten are never read. Each read adds a step, and a
    // finished job the six unread ones.
    localparam logic [8:0] FIRST_CREDIT = 9'd256;

    logic        gated_clk;
    logic        acs_clk;
    logic        start_request;
    logic        enable_request;
    logic        bist_request;
    logic        clock_enable;

    logic [3:0]  period_a;
    logic [31:0] pattern_a;
    logic [3:0]  period_b;
    logic [31:0] pattern_b;
    logic [23:0] tail;
    logic [13:0] steps_a;
    logic [13:0] steps_b;
    logic        final_pass;

    logic        datapath_rst_n;
    logic [1:0]  level_state;
    logic        restart;
    logic        acs_load;
    logic        abort;
    logic        clear;
    logic [8:0]  credit;

    logic         issue;
    logic         step_valid;
    logic [15:0]  step_metrics;
    logic         step_last;
    logic         branch_valid;
    logic [39:0]  branch_metrics;
    logic         branch_last;
    logic [639:0] state_metrics;
    logic [63:0]  decisions;
    logic [2:0][383:0] start_states;
    logic [2:0]   array_start;
    logic         write_enable;
    logic [7:0]   write_address;
    logic         sample;
    logic [2:0]   array_select;
    logic         final_request;
    logic [2:0]   final_count;
    logic [5:0]   final_top;
    logic         best_request;
    logic [5:0]   best_start;
    logic         read_enable;
    logic [7:0]   read_address;
    logic [63:0]  read_data;
    logic         word_read;
    logic         job_read_done;
    logic         bit_valid;
    logic         bit_value;
    logic         bit_last;
    logic         take;
    logic         out_valid;
    logic         out_bit;
    logic         coded_valid;
    logic [3:0]   coded_bits;
    logic [2:0]   coded_count;
    logic         coded_last;
    logic         finished;

    logic        bist_running;
    logic        bist_enable;
    logic        bist_write;
    logic [7:0]  bist_write_address;
    logic        bist_write_data;
    logic        bist_read;
    logic [7:0]  bist_read_address;

    // Datapath reset
    // The datapath's reset tree starts from this synchronizer and has a full
    // period. The port registers, the level sequence and BIST leave reset with
    // rst_n itself, so that a start or BIST request in the first cycle after
    // reset is taken. The datapath follows two cycles later, a cycle before
    // the first restart reaches it.
    reset_sync u_reset_sync (
        .clk        (clk),
        .chip_rst_n (rst_n),
        .hold       (1'b0),
        .test_mode  (test_mode),
        .rst_n      (datapath_rst_n)
    );

    // Control ports on the free clock
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_request  <= 1'b0;
            enable_request <= 1'b0;
            bist_request   <= 1'b0;
        end else begin
            start_request  <= ctl_start;
            enable_request <= ctl_enable;
            bist_request   <= mbist_start;
        end
    end

    // Configuration latch
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_a   <= '0;
            pattern_a  <= '0;
            period_b   <= '0;
            pattern_b  <= '0;
            tail       <= '0;
            steps_a    <= '0;
            steps_b    <= '0;
            final_pass <= 1'b0;
        end else if (start_request) begin
            period_a   <= cfg_period_a;
            pattern_a  <= cfg_pattern_a;
            period_b   <= cfg_period_b;
            pattern_b  <= cfg_pattern_b;
            tail       <= cfg_tail;
            steps_a    <= cfg_steps_a;
            steps_b    <= cfg_steps_b;
            final_pass <= cfg_final;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_done <= 1'b0;
        end else begin
            ctl_done <= finished;
        end
    end

    // Clock gates
    assign clock_enable = enable_request || bist_request || bist_running;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // The state metrics and start states change only on a step or a load
    clock_gate u_acs_clock_gate (
        .clk         (clk),
        .enable      (enable_request && (branch_valid || acs_load)),
        .test_enable (test_mode),
        .gated_clk   (acs_clk)
    );

    // Level decode sequence
    assign abort   = bist_request;
    assign restart = level_state[0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            level_state <= IDLE;
        end else if (abort) begin
            level_state <= IDLE;
        end else begin
            case (level_state)
                IDLE: begin
                    if (start_request && !bist_running) begin
                        level_state <= LOAD;
                    end
                end
                LOAD: begin
                    level_state <= RUN;
                end
                default: begin
                    if (finished) begin
                        level_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Copy of the LOAD state for the ACS array, whose 640 metric registers
    // would otherwise stretch the restart tree of the rest of the datapath
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            acs_load <= 1'b0;
        end else begin
            acs_load <= (level_state == IDLE) && start_request && !bist_running && !abort;
        end
    end

    assign clear = restart || abort;

    // Steps that the survivor memory can take
    always_ff @(posedge gated_clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            credit <= '0;
        end else if (restart || abort) begin
            credit <= restart ? FIRST_CREDIT : 9'd0;
        end else begin
            credit <= credit - {8'd0, issue} + {8'd0, word_read} + (job_read_done ? 9'd6 : 9'd0);
        end
    end

    // Datapath
    depuncture u_depuncture (
        .clk           (gated_clk),
        .rst_n         (datapath_rst_n),
        .restart       (restart),
        .abort         (abort),
        .period_a      (period_a),
        .pattern_a     (pattern_a),
        .period_b      (period_b),
        .pattern_b     (pattern_b),
        .tail          (tail),
        .steps_a       (steps_a),
        .steps_b       (steps_b),
        .metric_valid  (metric_valid),
        .metric_word   (metric_word),
        .metric_ready  (metric_ready),
        .issue_allowed (credit != 9'd0),
        .issue         (issue),
        .step_valid    (step_valid),
        .step_metrics  (step_metrics),
        .step_last     (step_last)
    );

    branch_metric u_branch_metric (
        .clk            (gated_clk),
        .rst_n          (datapath_rst_n),
        .clear          (clear),
        .step_valid     (step_valid),
        .step_metrics   (step_metrics),
        .step_last      (step_last),
        .branch_valid   (branch_valid),
        .branch_metrics (branch_metrics),
        .branch_last    (branch_last)
    );

    acs_array u_acs_array (
        .clk            (acs_clk),
        .rst_n          (datapath_rst_n),
        .load           (acs_load),
        .branch_metrics (branch_metrics),
        .metrics        (state_metrics),
        .decisions      (decisions)
    );

    trace_forward u_trace_forward (
        .clk         (acs_clk),
        .rst_n       (datapath_rst_n),
        .start       (array_start),
        .decisions   (decisions),
        .states      (start_states)
    );

    step_control u_step_control (
        .clk           (gated_clk),
        .rst_n         (datapath_rst_n),
        .restart       (restart),
        .abort         (abort),
        .branch_valid  (branch_valid),
        .branch_last   (branch_last),
        .start         (array_start),
        .write_enable  (write_enable),
        .write_address (write_address),
        .sample        (sample),
        .select        (array_select),
        .final_request (final_request),
        .final_count   (final_count),
        .final_top     (final_top)
    );

    best_state u_best_state (
        .clk         (gated_clk),
        .rst_n       (datapath_rst_n),
        .clear       (clear),
        .sample      (sample),
        .select      (array_select),
        .metrics     (state_metrics),
        .states      (start_states),
        .request     (best_request),
        .start_state (best_start)
    );

    survivor_memory u_survivor_memory (
        .clk                (gated_clk),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .decisions          (decisions),
        .read_enable        (read_enable),
        .read_address       (read_address),
        .read_data          (read_data),
        .bist_enable        (bist_enable),
        .bist_write         (bist_write),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .bist_read          (bist_read),
        .bist_read_address  (bist_read_address)
    );

    traceback u_traceback (
        .clk           (gated_clk),
        .rst_n         (datapath_rst_n),
        .clear         (clear),
        .best_request  (best_request),
        .best_start    (best_start),
        .final_request (final_request),
        .final_count   (final_count),
        .final_top     (final_top),
        .array_start   ({start_states[2][5:0], start_states[1][5:0], start_states[0][5:0]}),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .word_read     (word_read),
        .job_read_done (job_read_done),
        .bit_valid     (bit_valid),
        .bit_value     (bit_value),
        .bit_last      (bit_last)
    );

    bit_reverse_buffer u_bit_reverse_buffer (
        .clk       (gated_clk),
        .rst_n     (datapath_rst_n),
        .clear     (clear),
        .bit_valid (bit_valid),
        .bit_value (bit_value),
        .bit_last  (bit_last),
        .take      (take),
        .out_valid (out_valid),
        .out_bit   (out_bit)
    );

    reencoder u_reencoder (
        .clk         (gated_clk),
        .rst_n       (datapath_rst_n),
        .restart     (restart),
        .abort       (abort),
        .final_pass  (final_pass),
        .period_a    (period_a),
        .pattern_a   (pattern_a),
        .period_b    (period_b),
        .pattern_b   (pattern_b),
        .tail        (tail),
        .steps_a     (steps_a),
        .steps_b     (steps_b),
        .bit_valid   (out_valid),
        .bit_value   (out_bit),
        .take        (take),
        .coded_valid (coded_valid),
        .coded_bits  (coded_bits),
        .coded_count (coded_count),
        .coded_last  (coded_last)
    );

    decision_packer u_decision_packer (
        .clk              (gated_clk),
        .rst_n            (datapath_rst_n),
        .restart          (restart),
        .abort            (abort),
        .coded_valid      (coded_valid),
        .coded_bits       (coded_bits),
        .coded_count      (coded_count),
        .coded_last       (coded_last),
        .decision_write   (decision_write),
        .decision_address (decision_address),
        .decision_data    (decision_data),
        .finished         (finished)
    );

    // Memory self-test
    engine_bist u_engine_bist (
        .clk                (gated_clk),
        .rst_n              (rst_n),
        .start              (bist_request),
        .read_data          (read_data),
        .running            (bist_running),
        .bist_enable        (bist_enable),
        .bist_write         (bist_write),
        .bist_write_address (bist_write_address),
        .bist_write_data    (bist_write_data),
        .bist_read          (bist_read),
        .bist_read_address  (bist_read_address),
        .done               (mbist_done),
        .fail               (mbist_fail)
    );

    // Scan chains are stitched in the flow
    assign scan_out = 8'd0;

endmodule
