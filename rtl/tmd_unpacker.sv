// The unpacker takes sample beats through a two-entry skid buffer, checks each
// slot header against the coefficient table it is matched with, and admits at
// most one subcarrier per frame into register-file write port 0. A subcarrier
// is admitted in slot 5 only when the read register holds its bundle and the
// soft-bit buffer has a place for it, so the datapath never stalls. A bad
// header releases its table and drops beats until the next header. A good slot
// ends at its beat count or at an early header, and drains into the soft-bit
// buffer before the next header is taken. Every header takes a slot number.
module tmd_unpacker (
    input  logic         clk,
    input  logic         reset,
    input  logic         reset_early,
    input  logic         scan_en,

    // Sample port
    input  logic         smp_valid,
    input  logic         smp_header,
    input  logic [95:0]  smp_data,
    output logic         smp_ready,

    // Sequencer
    input  logic [2:0]   slot,

    // Coefficient memory
    output logic         fetch,
    output logic [6:0]   fetch_bundle,
    output logic         release_table,
    input  logic         use_full,
    input  logic [6:0]   use_bundles,
    input  logic         use_bad,
    input  logic         word_ready,

    // Soft-bit buffer
    input  logic         room,
    output logic         reserve,

    // Demapper
    input  logic         gains_loaded,
    input  logic         llr_we,
    output logic [3:0]   slot_number,

    // Register file and sequencer
    output logic         wr0_en,
    output logic [111:0] wr0_data,
    output logic         admit,
    output logic         admit_first,
    output logic [3:0]   cfg_mask,
    output logic [7:0]   cfg_mod,
    output logic [15:0]  cfg_exp
);

    typedef enum logic [1:0] {
        WAIT_HEADER,
        CHECK_HEADER,
        RUN,
        DRAIN
    } state_t;

    // Skid buffer
    logic        head_valid;
    logic        head_header;
    logic [95:0] head_data;
    logic        spare_valid;
    logic        spare_header;
    logic [95:0] spare_data;
    logic        pop;
    logic [1:0]  held;
    logic [1:0]  held_bound;
    logic        header_clock;

    // Slot state
    state_t      state;
    logic [6:0]  last_bundle;
    logic [5:0]  last_subcarrier;
    logic [3:0]  last_symbol;
    logic [5:0]  subcarrier;
    logic [6:0]  bundle;
    logic [3:0]  symbol;
    logic [6:0]  upcoming;
    logic        fresh;
    logic        awaiting_gains;
    logic [3:0]  in_flight;
    logic [3:0]  next_slot_number;
    logic        early_header;
    logic        drained;

    // Header fields and checks
    logic [3:0]  mask;
    logic [6:0]  bundle_count;
    logic [2:0]  rlast;
    logic [3:0]  symbol_count;
    logic        mask_good;
    logic        header_good;
    logic        header_checked;
    logic        take_header;
    logic        start_slot;
    logic        discard;

    logic        bundle_end;
    logic        symbol_end;
    logic        admit_last;

    // Ready is computed as if a beat arrives at every edge where ready is high,
    // which keeps smp_valid out of the ready flop's logic.
    assign held = {1'b0, head_valid} + {1'b0, spare_valid};
    assign held_bound = held - {1'b0, pop} + {1'b0, smp_ready};

    always_ff @(posedge clk) begin
        if (reset_early) begin
            smp_ready <= 1'b0;
        end else if (reset) begin
            smp_ready <= 1'b1;
        end else begin
            smp_ready <= held_bound <= 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!head_valid || pop) begin
            head_valid <= spare_valid || (smp_valid && smp_ready);
            spare_valid <= spare_valid && smp_valid && smp_ready;
        end else begin
            spare_valid <= spare_valid || (smp_valid && smp_ready);
        end
    end

    always_ff @(posedge clk) begin
        if (!head_valid || pop) begin
            head_header <= spare_valid ? spare_header : smp_header;
            head_data <= spare_valid ? spare_data : smp_data;
        end
    end

    always_ff @(posedge clk) begin
        if (smp_ready && (spare_valid || (head_valid && !pop))) begin
            spare_header <= smp_header;
            spare_data <= smp_data;
        end
    end

    // Header checks
    // A good table holds at most 69 bundles, so K no greater than its count is
    // also within 69. The slot reads bundles 0 to K-1 and the rest of the table
    // is released with it.
    assign mask = head_data[3:0];
    assign bundle_count = head_data[18:12];
    assign rlast = head_data[21:19];
    assign symbol_count = head_data[25:22];

    always_comb begin
        case (mask)
            4'b0011,
            4'b0101,
            4'b0110,
            4'b1001,
            4'b1010,
            4'b1100: mask_good = 1'b1;
            default: mask_good = 1'b0;
        endcase
    end

    assign header_good = mask_good
        && rlast >= 3'd1 && rlast <= 3'd4
        && symbol_count >= 4'd1 && symbol_count <= 4'd14
        && bundle_count != 7'd0
        && bundle_count <= use_bundles
        && !use_bad;

    // Beats outside a slot are dropped, and a header waits for its table. The
    // check is registered and the header taken a cycle later, which keeps the
    // table's state off the skid's load enables.
    assign take_header = state == CHECK_HEADER;
    assign start_slot = take_header && header_checked;
    assign discard = (state == WAIT_HEADER || state == DRAIN) && head_valid && !head_header;
    assign early_header = state == RUN && head_valid && head_header;

    // Admission in slot 5
    assign admit_first = subcarrier == 6'd0;
    assign bundle_end = subcarrier == (bundle == last_bundle ? last_subcarrier : 6'd47);
    assign symbol_end = bundle_end && bundle == last_bundle;
    assign admit_last = symbol_end && symbol == last_symbol;
    assign admit = state == RUN && slot == 3'd5 && head_valid && !head_header && room
        && (!admit_first || (fresh && word_ready));

    assign pop = take_header || discard || admit;
    assign reserve = admit;
    assign wr0_en = admit;

    for (genvar a = 0; a < 4; a++) begin : g_antenna
        assign wr0_data[28*a+13:28*a] = {{2{head_data[24*a+11]}}, head_data[24*a+11:24*a]};
        assign wr0_data[28*a+27:28*a+14] = {{2{head_data[24*a+23]}}, head_data[24*a+23:24*a+12]};
    end

    // Bundle reads
    // Bundle 0 is read with the header, and each later bundle once the demapper
    // has loaded the gains of the bundle before it.
    assign fetch = start_slot || (gains_loaded && awaiting_gains);
    assign fetch_bundle = start_slot ? 7'd0 : upcoming;
    assign release_table = (take_header && !header_checked) || (state == DRAIN && drained);

    always_ff @(posedge clk) begin
        header_checked <= header_good;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= WAIT_HEADER;
            fresh <= 1'b0;
            awaiting_gains <= 1'b0;
        end else begin
            if (state == WAIT_HEADER && head_valid && head_header && use_full) begin
                state <= CHECK_HEADER;
            end else if (start_slot) begin
                state <= RUN;
            end else if ((admit && admit_last) || early_header) begin
                state <= DRAIN;
            end else if (release_table) begin
                state <= WAIT_HEADER;
            end
            if (fetch) begin
                fresh <= 1'b1;
            end else if (admit && admit_first) begin
                fresh <= 1'b0;
            end
            if (admit && admit_first) begin
                awaiting_gains <= 1'b1;
            end else if (gains_loaded) begin
                awaiting_gains <= 1'b0;
            end
        end
    end

    // Subcarriers between admission and the soft-bit write
    // The slot has drained once the last of them is written, whether it ended
    // at its beat count or at an early header.
    assign drained = in_flight == {3'd0, llr_we};

    always_ff @(posedge clk) begin
        if (reset) begin
            in_flight <= 4'd0;
        end else begin
            in_flight <= in_flight + {3'd0, admit} - {3'd0, llr_we};
        end
    end

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(llr_we && in_flight == 4'd0));
            assert (!(admit && in_flight == 4'd15));
        end
    end

    // Slot numbers
    // The number only changes at a header, which waits until the slot before
    // it has drained, so it holds for every soft-bit write of its slot.
    always_ff @(posedge clk) begin
        if (reset) begin
            next_slot_number <= 4'd0;
        end else if (take_header) begin
            next_slot_number <= next_slot_number + 4'd1;
        end
    end

    // Slot number and configuration, behind one gate
    tmd_clock_gate header_gate (
        .clk         (clk),
        .enable      (take_header),
        .test_enable (scan_en),
        .gated_clk   (header_clock)
    );

    always_ff @(posedge header_clock) begin
        slot_number <= next_slot_number;
        cfg_mask <= mask;
        cfg_mod <= head_data[11:4];
        cfg_exp <= head_data[41:26];
        last_bundle <= bundle_count - 7'd1;
        last_subcarrier <= {rlast, 3'b000} + {1'b0, rlast, 2'b00} - 6'd1;
        last_symbol <= symbol_count - 4'd1;
    end

    // Slot counters
    always_ff @(posedge clk) begin
        if (take_header) begin
            subcarrier <= 6'd0;
            bundle <= 7'd0;
            symbol <= 4'd0;
        end else if (admit) begin
            if (admit_first) begin
                upcoming <= bundle == last_bundle ? 7'd0 : bundle + 7'd1;
            end
            if (!bundle_end) begin
                subcarrier <= subcarrier + 6'd1;
            end else if (!symbol_end) begin
                subcarrier <= 6'd0;
                bundle <= bundle + 7'd1;
            end else begin
                subcarrier <= 6'd0;
                bundle <= 7'd0;
                symbol <= symbol + 4'd1;
            end
        end
    end

endmodule
