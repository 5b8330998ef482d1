// Cell link source on link_clk, with the front end's four-cell skid

localparam real LINK_HALF_NS  = 20.0;
localparam real LINK_PHASE_NS = 7.31;
localparam real LINK_DRIVE_NS = 6.0;   // input delay after the rising edge
localparam int  SKID_CELLS    = 4;
localparam int  STRAY_CELLS   = 8;

// The FIFO has 16 entries and link_ready is low while fewer than seven are
// free. A frame start that waits for its commit sits in the head register,
// outside the 16, so the cells sent behind it fill the FIFO.
localparam int  FIFO_CELLS        = 16;
localparam int  READY_FREE_CELLS  = 7;
localparam int  READY_FILL_CELLS  = FIFO_CELLS - READY_FREE_CELLS + 1;
localparam int  READY_LIMIT_EDGES = 4;

// The read pointer reaches the write side two link cycles after a read, so
// the fill is exact from a few edges after the frame start
localparam int  READY_SETTLE_EDGES = 5;

int  link_queue[$];          // case frames still to send
int  link_frame;             // frame being sent, or -1
int  link_cell;              // next cell of that frame
bit  link_abort;             // drop the rest of the frame being sent
bit  link_bursts;            // send in random bursts
bit  link_paused;            // the front end sends nothing for now
int  pause_after_starts;     // pause at cell pause_at_cell of the frame with this many starts sent
int  pause_at_cell = -1;
int  burst_left;
int  gap_left;
int  skid_left;              // skid cycles left; none until link_ready has been seen high
int  stray_cells_left;
int  stray_cells_sent;
bit  stray_sending;
logic [16:0] forced_cells[$]; // {frame start, cell} sent one a cycle whatever link_ready says
int  forced_cells_sent;
int  skid_cells_sent;
int  link_starts_sent;       // frame starts sent since the flow began
int  link_frames_sent;       // frame starts sent in the run
int  link_cells_sent;
int  ready_low_since_start;  // edges with link_ready low since the last frame start

// Fill watch
bit  fill_watch_enabled;
bit  fill_watching;
bit  fill_exact;             // nothing but the frame start was waiting when it was sent
int  fill_flow_index;
int  fill_start_edge;
int  fill_cells;             // cells taken since the frame start, the frame start included
int  fill_entries;           // FIFO entries after the last edge, a lower bound unless fill_exact
int  fill_full_edge;         // edge at which the FIFO took its tenth entry, or -1
int  fill_checks;
int  ready_response_worst = -1;
int  link_edges;

logic ready_before_edge;

always @(negedge link_clk)
    ready_before_edge = link_ready;

task automatic drive_idle_cell();
    link_valid       = 1'b0;
    link_frame_start = 1'b0;
    link_data        = 16'($urandom);
endtask

initial begin : link_source
    link_frame = -1;
    drive_idle_cell();

    forever begin
        @(posedge link_clk);

        // Skid credit from link_ready at this edge
        if (ready_before_edge === 1'b1)
            skid_left = SKID_CELLS;
        else
            ready_low_since_start++;

        link_edges++;
        fill_watch_edge(link_valid === 1'b1);

        #(LINK_DRIVE_NS);
        drive_next_cell();
    end
end

// Fill watch
// While a frame start waits for a commit that firmware has not begun to
// write, the loader takes nothing, and every cell sent behind the frame
// start stays in the FIFO. link_ready must then fall within four link cycles
// of the edge at which the FIFO takes its tenth entry. When every earlier
// frame start was seen taken and link_ready was high, the FIFO held nothing
// else, and link_ready must also stay high until that edge. Only such
// exact fills give the response figure.
task automatic fill_watch_start();
    fill_watching   = 1'b1;
    fill_exact      = !commit_outstanding && commits_started == link_starts_sent && ready_before_edge === 1'b1;
    fill_flow_index = link_starts_sent;
    fill_start_edge = link_edges + 1;
    fill_cells      = 0;
    fill_entries    = 0;
    fill_full_edge  = -1;
endtask

task automatic fill_watch_cancel();
    fill_watching = 1'b0;
endtask

// Called at every rising edge of link_clk with the cell taken at that edge
task automatic fill_watch_edge(input bit taken);
    int response;

    // A commit under way may let the frame start go soon
    if (fill_watching && commits_started > fill_flow_index)
        fill_watching = 1'b0;
    if (!fill_watching || link_edges < fill_start_edge)
        return;

    // Response once the FIFO has taken its tenth entry
    if (fill_full_edge >= 0) begin
        response = link_edges - fill_full_edge;
        if (ready_before_edge !== 1'b1) begin
            fill_checks++;
            if (fill_exact && response > ready_response_worst)
                ready_response_worst = response;
            fill_watching = 1'b0;
            return;
        end
        if (response > READY_LIMIT_EDGES) begin
            fail($sformatf("link_ready still high %0d link cycles after the FIFO reached %0d entries behind a waiting frame start",
                           response, READY_FILL_CELLS));
            ready_response_worst = response;
            fill_watching        = 1'b0;
            return;
        end
    end

    // link_ready low while seven or more entries were free
    else if (fill_exact && ready_before_edge !== 1'b1 && link_edges - fill_start_edge >= READY_SETTLE_EDGES) begin
        fail($sformatf("link_ready fell with %0d of %0d FIFO entries in use behind a waiting frame start",
                       fill_entries, FIFO_CELLS));
        fill_watching = 1'b0;
        return;
    end

    // The cell taken at the last edge is written at this one, and the frame start is in the head register
    fill_entries = (fill_cells > 0) ? fill_cells - 1 : 0;
    if (fill_full_edge < 0 && fill_entries >= READY_FILL_CELLS)
        fill_full_edge = link_edges;
    if (taken)
        fill_cells++;
endtask

// What goes on the link for the next rising edge
task automatic drive_next_cell();
    bit allowed;

    stray_sending = 1'b0;

    // Forced cells ignore link_ready on purpose
    if (forced_cells.size() > 0) begin
        {link_frame_start, link_data} = forced_cells.pop_front();
        link_valid    = 1'b1;
        stray_sending = 1'b1;
        forced_cells_sent++;
        return;
    end

    // Stray cells ignore link_ready on purpose
    if (stray_cells_left > 0) begin
        link_valid       = 1'b1;
        link_frame_start = (stray_cells_left == STRAY_CELLS);
        link_data        = 16'($urandom);
        stray_sending    = 1'b1;
        stray_cells_left--;
        stray_cells_sent++;
        return;
    end

    if (link_abort) begin
        link_abort = 1'b0;
        link_frame = -1;
    end
    if (link_frame < 0 && link_queue.size() > 0) begin
        link_frame = link_queue.pop_front();
        link_cell  = 0;
    end

    // Pause where a test asks for it
    if (link_frame >= 0 && link_starts_sent == pause_after_starts && link_cell == pause_at_cell) begin
        link_paused   = 1'b1;
        pause_at_cell = -1;
    end
    allowed = (link_frame >= 0) && !link_paused;

    // link_ready and skid: cells follow in the four cycles after link_ready is first seen
    // low, bursts or not, so every skid is used in full
    if (ready_before_edge !== 1'b1) begin
        if (skid_left == 0)
            allowed = 1'b0;
        else begin
            skid_left--;
            if (allowed)
                skid_cells_sent++;
        end
    end

    // Bursts and gaps while link_ready is high
    else if (allowed && link_bursts) begin
        if (burst_left == 0 && gap_left == 0) begin
            burst_left = $urandom_range(40, 1);
            gap_left   = $urandom_range(12, 0);
        end
        if (burst_left > 0)
            burst_left--;
        else begin
            gap_left--;
            allowed = 1'b0;
        end
    end

    if (!allowed) begin
        drive_idle_cell();
        return;
    end

    link_valid       = 1'b1;
    link_frame_start = (link_cell == 0);
    link_data        = cell_words[frame_cell_first[link_frame] + link_cell][15:0];
    link_cells_sent++;

    if (link_cell == 0) begin
        if (fill_watch_enabled && commits_started <= link_starts_sent)
            fill_watch_start();
        link_starts_sent++;
        link_frames_sent++;
        ready_low_since_start = 0;
    end

    link_cell++;
    if (link_cell == frame_cells[link_frame])
        link_frame = -1;
endtask

// Whether the link source is idle with nothing queued
function automatic bit link_idle();
    return link_frame < 0 && link_queue.size() == 0;
endfunction
