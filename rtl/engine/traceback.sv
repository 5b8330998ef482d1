// Trace-back of 64-step blocks, one survivor word a cycle. A job walks a
// block from its top step down to its first step and puts out one decoded
// bit a step, highest step first. The reader issues the word addresses and a
// token a step; two cycles later, when the word arrives, the walker takes the
// decision of its current state and moves to the predecessor. The decoded bit
// of a step is bit 5 of its state, so the six lowest steps of a block need no
// word, and the reads end at step 64b + 6.
//
// Jobs come in block order: one from each best-state result, then at the end
// of the trellis the one to four blocks that no best state has decided. Of
// those, the last starts from state 0 at the trellis end and the others from
// entry 0 of the trace-forward array of their own block's index mod 3.
//
// Block b lies in survivor words 64 (b mod 4) up, read upwards or downwards as
// bit 2 of b says, which follows the write address.
module traceback (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        best_request,
    input  logic [5:0]  best_start,
    input  logic        final_request,
    input  logic [2:0]  final_count,
    input  logic [5:0]  final_top,
    input  logic [17:0] array_start,
    output logic        read_enable,
    output logic [7:0]  read_address,
    input  logic [63:0] read_data,
    output logic        word_read,
    output logic        job_read_done,
    output logic        bit_valid,
    output logic        bit_value,
    output logic        bit_last
);

    localparam logic [1:0] START_BEST  = 2'd0;
    localparam logic [1:0] START_ARRAY = 2'd1;
    localparam logic [1:0] START_ZERO  = 2'd2;

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       use_word;
        logic       last;
        logic [1:0] source;
        logic [1:0] array;
    } token_t;

    logic [1:0] best_pending;
    logic [2:0] final_pending;
    logic       busy;
    logic       first;
    logic [5:0] position;
    logic [2:0] block;
    logic [2:0] next_block;
    logic [1:0] array;
    logic [1:0] next_array;
    logic [1:0] source;
    logic       last_token;
    logic       start_job;
    logic       start_best;
    logic [1:0] start_source;
    logic [5:0] start_top;
    logic       busy_next;
    logic [5:0] position_next;

    token_t     token_1;
    token_t     token_2;
    logic [5:0] state;

    // Job queue
    assign last_token   = busy && (position == 6'd0);
    assign start_job    = ((best_pending != 2'd0) || (final_pending != 3'd0)) && (!busy || last_token);
    assign start_best   = (best_pending != 2'd0);
    assign start_source = start_best ? START_BEST : ((final_pending == 3'd1) ? START_ZERO : START_ARRAY);
    assign start_top    = (start_source == START_ZERO) ? final_top : 6'd63;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_pending  <= '0;
            final_pending <= '0;
        end else if (clear) begin
            best_pending  <= '0;
            final_pending <= '0;
        end else begin
            best_pending <= best_pending + {1'b0, best_request} - {1'b0, start_job && start_best};
            if (final_request) begin
                final_pending <= final_count;
            end else if (start_job && !start_best) begin
                final_pending <= final_pending - 3'd1;
            end
        end
    end

    // Reader: one address and one token a cycle
    assign busy_next     = start_job || (busy && !last_token);
    assign position_next = start_job ? start_top : (position - 6'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            first       <= 1'b0;
            position    <= '0;
            block       <= '0;
            next_block  <= '0;
            array       <= '0;
            next_array  <= '0;
            source      <= START_BEST;
            read_enable <= 1'b0;
        end else if (clear) begin
            busy        <= 1'b0;
            first       <= 1'b0;
            next_block  <= '0;
            next_array  <= '0;
            read_enable <= 1'b0;
        end else begin
            busy        <= busy_next;
            first       <= start_job;
            read_enable <= busy_next && (position_next >= 6'd6);
            if (busy_next) begin
                position <= position_next;
            end
            if (start_job) begin
                block      <= next_block;
                next_block <= next_block + 3'd1;
                array      <= next_array;
                next_array <= (next_array == 2'd2) ? 2'd0 : next_array + 2'd1;
                source     <= start_source;
            end
        end
    end

    assign read_address = {block[1:0], position ^ {6{block[2]}}};

    // Credit for the ACS: a word for each read of a best-state job, and the
    // six unread words of its block after the last read
    assign word_read = read_enable && (source == START_BEST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_read_done <= 1'b0;
        end else if (clear) begin
            job_read_done <= 1'b0;
        end else begin
            job_read_done <= busy && (position == 6'd6) && (source == START_BEST);
        end
    end

    // Tokens wait for the read latency of two cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_1 <= '0;
            token_2 <= '0;
        end else if (clear) begin
            token_1 <= '0;
            token_2 <= '0;
        end else begin
            token_1.valid    <= busy;
            token_1.first    <= first;
            token_1.use_word <= read_enable;
            token_1.last     <= last_token;
            token_1.source   <= source;
            token_1.array    <= array;
            token_2          <= token_1;
        end
    end

    // Walker
    // The start state of the next job is loaded a cycle before its first
    // step, so that the loop through the 64-bit word select starts right at
    // the state register. The step that the load overrides is the last one
    // of the job before, whose successor state is never used.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= '0;
        end else if (token_1.first) begin
            case (token_1.source)
                START_BEST:  state <= best_start;
                START_ARRAY: begin
                    case (token_1.array)
                        2'd0:    state <= array_start[5:0];
                        2'd1:    state <= array_start[11:6];
                        default: state <= array_start[17:12];
                    endcase
                end
                default: state <= 6'd0;
            endcase
        end else if (token_2.valid) begin
            state <= {state[4:0], token_2.use_word && read_data[state]};
        end
    end

    assign bit_valid = token_2.valid;
    assign bit_value = state[5];
    assign bit_last  = token_2.last;

endmodule
