// ============================================================================
// iqc_capture_writer.sv    Block capture into the free bank
// ============================================================================

module iqc_capture_writer (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [1:0][31:0] tx_sample,
    input  logic [1:0]       tx_valid,
    input  logic [1:0][3:0]  active_state,
    input  logic [1:0][7:0]  active_version,

    input  logic [11:0]      orx_i,
    input  logic [11:0]      orx_q,
    input  logic             orx_valid,
    output logic             orx_sel,

    input  logic             cfg_capture,
    input  logic             cfg_alternate,
    input  logic             cfg_chain,
    input  logic [1:0]       state_valid,
    input  logic             capture_hold,
    input  logic             core_in_reset_conv,

    output logic [1:0]       bank_full,
    output logic [1:0][14:0] bank_tag,
    output logic             writer_held,
    input  logic [1:0]       bank_busy,

    output logic [3:0]       tx_a_men,
    output logic [7:0]       tx_a_addr,
    output logic [31:0]      tx_a_din,
    output logic [3:0]       lb_a_men,
    output logic [7:0]       lb_a_addr,
    output logic [31:0]      lb_a_din
);

    // ------------------------------------------------------------------------
    // Core-domain inputs
    // ------------------------------------------------------------------------

    logic [5:0] control_sync;
    logic [1:0] busy_sync;

    iqc_sync #(.WIDTH(6)) u_control_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({state_valid, capture_hold, cfg_chain, cfg_alternate, cfg_capture}),
        .q     (control_sync)
    );

    iqc_sync #(.WIDTH(2)) u_busy_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bank_busy),
        .q     (busy_sync)
    );

    // Nothing is taken from the core domain while it is in reset. Its
    // registers are at their reset values then, and the banks are the writer's.
    logic       core_up;
    logic       capture_on;
    logic       alternate;
    logic       chain_cfg;
    logic       hold_on;
    logic [1:0] chain_valid;
    logic [1:0] engine_owns;

    // CTRL word
    // Capture, alternate and chain cross on separate flops, so a clk_conv edge
    // can see some of a write's bits and not the others. A new word is taken
    // only once two successive synchronized copies agree.
    logic [2:0] ctrl_last;
    logic [2:0] ctrl_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_last <= 3'b000;
            ctrl_word <= 3'b000;
        end else begin
            ctrl_last <= control_sync[2:0];
            if (control_sync[2:0] == ctrl_last) begin
                ctrl_word <= ctrl_last;
            end
        end
    end

    assign core_up     = ~core_in_reset_conv;
    assign hold_on     = core_up & control_sync[3];
    assign capture_on  = core_up & ctrl_word[0] & ~control_sync[3];
    assign alternate   = core_up & ctrl_word[1];
    assign chain_cfg   = core_up & ctrl_word[2];
    assign chain_valid = core_up ? control_sync[5:4] : 2'b00;
    assign engine_owns = core_up ? busy_sync : 2'b00;

    // ------------------------------------------------------------------------
    // Loopback input registers
    // ------------------------------------------------------------------------

    logic [11:0] lb_i;
    logic [11:0] lb_q;
    logic        lb_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lb_valid <= 1'b0;
        end else begin
            lb_valid <= orx_valid;
        end
    end

    always_ff @(posedge clk) begin
        lb_i <= orx_i;
        lb_q <= orx_q;
    end

    // ------------------------------------------------------------------------
    // Observed chain
    // ------------------------------------------------------------------------

    logic        obs_valid;
    logic [31:0] obs_sample;
    logic [3:0]  obs_state;
    logic [7:0]  obs_version;
    logic        obs_state_valid;

    assign obs_valid       = tx_valid[orx_sel];
    assign obs_sample      = tx_sample[orx_sel];
    assign obs_state       = active_state[orx_sel];
    assign obs_version     = active_version[orx_sel];
    assign obs_state_valid = chain_valid[orx_sel];

    logic capturing;
    logic finish;
    logic sel_next;
    logic sel_change;

    always_comb begin
        sel_next = orx_sel;
        if (finish && alternate) begin
            sel_next = ~orx_sel;
        end else if (!capturing && !alternate) begin
            sel_next = chain_cfg;
        end
    end

    assign sel_change = (sel_next != orx_sel);

    // The receiver path settles for 64 samples of the chain after orx_sel
    // changes and after a converter reset.
    logic [5:0] settle_count;
    logic       settled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            orx_sel      <= 1'b0;
            settle_count <= '0;
            settled      <= 1'b0;
        end else begin
            orx_sel <= sel_next;
            if (sel_change) begin
                settle_count <= '0;
                settled      <= 1'b0;
            end else if (obs_valid && !settled) begin
                settle_count <= settle_count + 1'b1;
                settled      <= (settle_count == 6'd63);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block sequencing
    // ------------------------------------------------------------------------

    logic [1:0] bank_free;
    logic       next_bank;
    logic       start;
    logic       start_bank;
    logic       bank;
    logic [9:0] tx_count;
    logic [9:0] lb_count;
    logic       tx_write;
    logic       lb_write;
    logic [3:0] lb_wait;

    assign bank_free  = ~bank_full & ~engine_owns;
    assign start_bank = bank_free[next_bank] ? next_bank : ~next_bank;
    assign start      = !capturing && capture_on && settled && !sel_change
                        && obs_valid && (bank_free != 2'b00);

    // Loopback sample 0 is the first orx_valid in the cycle of TX sample 0's
    // DAC output or later, 8 cycles after the edge that accepted it, so the
    // lags count from the DAC output. lb_valid is one cycle behind the port.
    assign tx_write = start || (capturing && capture_on && obs_valid && !tx_count[9]);
    assign lb_write = capturing && capture_on && (lb_wait == 4'd0) && !lb_count[9] && lb_valid;
    assign finish   = capturing && capture_on && tx_count[9] && lb_count[9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            bank      <= 1'b0;
            next_bank <= 1'b0;
            tx_count  <= '0;
            lb_count  <= '0;
            lb_wait   <= '0;
            bank_full <= 2'b00;
        end else begin
            if (start) begin
                capturing <= 1'b1;
                bank      <= start_bank;
                tx_count  <= 10'd1;
                lb_count  <= '0;
                lb_wait   <= 4'd8;
            end else if (finish || !capture_on) begin
                capturing <= 1'b0;
            end else begin
                if (lb_wait != 4'd0) begin
                    lb_wait <= lb_wait - 1'b1;
                end
                if (tx_write) begin
                    tx_count <= tx_count + 1'b1;
                end
                if (lb_write) begin
                    lb_count <= lb_count + 1'b1;
                end
            end

            if (finish) begin
                next_bank <= ~bank;
            end

            // A bank is handed over once the reader shows it busy. Under hold a
            // full bank not yet taken is dropped, because BIST overwrites it.
            for (int b = 0; b < 2; b++) begin
                if (finish && bank == 1'(b)) begin
                    bank_full[b] <= 1'b1;
                end else if (engine_owns[b] || hold_on) begin
                    bank_full[b] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank tags
    // ------------------------------------------------------------------------

    // Tag: [14] chain, [13:10] state, [9:2] version at TX sample 0, [1] state
    // or version differed from those at a later TX sample, [0] state valid at
    // every TX sample. The tag has no reset, so a converter reset never moves
    // it under the reader. It changes only while its bank is being filled.
    for (genvar b = 0; b < 2; b++) begin : g_tag
        always_ff @(posedge clk) begin
            if (start && start_bank == 1'(b)) begin
                bank_tag[b][14]    <= orx_sel;
                bank_tag[b][13:10] <= obs_state;
                bank_tag[b][9:2]   <= obs_version;
                bank_tag[b][1]     <= 1'b0;
                bank_tag[b][0]     <= obs_state_valid;
            end else if (capturing && tx_write && bank == 1'(b)) begin
                bank_tag[b][1] <= bank_tag[b][1] | (obs_state != bank_tag[b][13:10])
                                                 | (obs_version != bank_tag[b][9:2]);
                bank_tag[b][0] <= bank_tag[b][0] & obs_state_valid;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port A writes
    // ------------------------------------------------------------------------

    logic       write_bank;
    logic [8:0] tx_index;
    logic [8:0] lb_index;

    assign write_bank = start ? start_bank : bank;
    assign tx_index   = start ? 9'd0 : tx_count[8:0];
    assign lb_index   = lb_count[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_a_men <= 4'b0000;
            lb_a_men <= 4'b0000;
        end else begin
            tx_a_men <= tx_write ? 4'b0001 << {write_bank, tx_index[8]} : 4'b0000;
            lb_a_men <= lb_write ? 4'b0001 << {write_bank, lb_index[8]} : 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        if (tx_write) begin
            tx_a_addr <= tx_index[7:0];
            tx_a_din  <= obs_sample;
        end
        if (lb_write) begin
            lb_a_addr <= lb_index[7:0];
            lb_a_din  <= {4'b0000, lb_q, 4'b0000, lb_i};
        end
    end

    // ------------------------------------------------------------------------
    // Hold handshake
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_held <= 1'b0;
        end else begin
            writer_held <= hold_on && !capturing && (tx_a_men == 4'b0000) && (lb_a_men == 4'b0000);
        end
    end

endmodule
