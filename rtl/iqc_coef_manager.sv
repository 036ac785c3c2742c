// ============================================================================
// iqc_coef_manager.sv    Coefficient tables, loader and set crossing
// ============================================================================

module iqc_coef_manager (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             conv_in_reset,

  input  logic [1:0]       state_write,
  input  logic [3:0]       state_wdata,
  output logic [1:0][3:0]  chain_state,
  output logic [1:0]       state_valid,

  input  logic             eng_req,
  input  logic             eng_we,
  input  logic [8:0]       eng_addr,
  input  logic [31:0]      eng_wdata,
  output logic [31:0]      eng_rdata,
  output logic             eng_gnt,
  input  logic             eng_lock,

  input  logic             cmd_coef_req,
  input  logic             cmd_coef_we,
  input  logic [8:0]       cmd_coef_addr,
  input  logic [31:0]      cmd_coef_wdata,
  output logic [31:0]      cmd_coef_rdata,
  output logic             cmd_coef_gnt,
  input  logic             cmd_coef_open,

  input  logic             loader_hold,
  output logic             loader_idle,
  input  logic             bist_finished,

  output logic [1:0]       coef_men,
  output logic             coef_wen,
  output logic [7:0]       coef_addr,
  output logic [31:0]      coef_din,
  input  logic [31:0]      coef_read_data0,
  input  logic [31:0]      coef_read_data1,

  input  logic             clk_conv,
  input  logic             rst_conv_n,
  input  logic             core_in_reset_conv,
  output logic [1:0]       load,
  output logic [159:0]     load_set,
  output logic [7:0]       load_version,
  output logic [3:0]       load_state,
  output logic [1:0]       load_expected,
  input  logic [1:0]       load_taken
);

  localparam logic [15:0] SIGNATURE = 16'hC0EF;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    FILL
  } loader_t;

  // --------------------------------------------------------------------------
  // Chain state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      chain_state <= '0;
      state_valid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (state_write[c]) begin
          chain_state[c] <= state_wdata;
          state_valid[c] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table arbitration
  // --------------------------------------------------------------------------

  loader_t    loader;
  logic       load_chain;
  logic [3:0] load_entry;
  logic [3:0] read_step;
  logic [3:0] read_word;
  logic       loader_access;
  logic       command_locked;
  logic       command_owner;
  logic [4:0] command_entry;
  logic       engine_blocked;
  logic [8:0] access_addr;
  logic       access;
  logic       access_write;

  // The valid word is read in steps 0 to 2, and the five set words in steps
  // 3 to 7. Read data arrives two cycles after its access, so steps 1 and 2
  // only wait for the previous bit and repeat the read of word 15.
  logic       previous;
  logic [3:0] set_base;

  assign set_base       = previous ? 4'd5 : 4'd0;
  assign read_word      = (read_step < 4'd3) ? 4'd15 : set_base + (read_step - 4'd3);
  assign loader_access  = (loader == READ);
  assign engine_blocked = command_owner && (eng_addr[8:4] == command_entry);
  assign command_locked = eng_lock && (cmd_coef_addr[8:4] == eng_addr[8:4]) && !engine_blocked;

  assign eng_gnt      = eng_req && !loader_access && !engine_blocked;
  assign cmd_coef_gnt = cmd_coef_req && !loader_access && !eng_gnt && !command_locked;

  // Command entry ownership
  // A packet keeps the entry of its last granted word until it closes or
  // moves on. The owner register is one cycle late after a move, so the
  // engine waits that cycle on the old entry as well.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_owner <= 1'b0;
      command_entry <= '0;
    end else if (cmd_coef_gnt) begin
      command_owner <= 1'b1;
      command_entry <= cmd_coef_addr[8:4];
    end else if (!cmd_coef_open || (cmd_coef_addr[8:4] != command_entry)) begin
      command_owner <= 1'b0;
    end
  end

  always_comb begin
    if (loader_access)
      access_addr = {load_chain, load_entry, read_word};
    else if (eng_gnt)
      access_addr = eng_addr;
    else
      access_addr = cmd_coef_addr;
  end

  assign access       = loader_access || eng_gnt || cmd_coef_gnt;
  assign access_write = (eng_gnt && eng_we) || (cmd_coef_gnt && cmd_coef_we);

  assign coef_men[0] = access && !access_addr[8];
  assign coef_men[1] = access && access_addr[8];
  assign coef_wen    = access_write;
  assign coef_addr   = access_addr[7:0];
  assign coef_din    = eng_gnt ? eng_wdata : cmd_coef_wdata;

  // Each wrapper registers its macro's output beside it and the select
  // follows, so read data is valid two cycles after the access.
  logic        read_macro;
  logic        read_select;
  logic [31:0] read_data;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_macro  <= 1'b0;
      read_select <= 1'b0;
    end else begin
      if (access)
        read_macro <= access_addr[8];
      read_select <= read_macro;
    end
  end

  assign read_data      = read_select ? coef_read_data1 : coef_read_data0;
  assign eng_rdata      = read_data;
  assign cmd_coef_rdata = read_data;

  // --------------------------------------------------------------------------
  // Load requests
  // --------------------------------------------------------------------------

  logic [1:0] load_pending;
  logic [1:0] valid_word_write;
  logic       conv_reset_last;
  logic       conv_reset_end;
  logic [1:0] load_start;

  assign conv_reset_end = conv_reset_last && !conv_in_reset;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      valid_word_write[c] = access_write && (access_addr[3:0] == 4'd15)
                         && (access_addr[8] == 1'(c)) && (access_addr[7:4] == chain_state[c])
                         && state_valid[c];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load_pending    <= '0;
      conv_reset_last <= 1'b1;
    end else begin
      conv_reset_last <= conv_in_reset;
      for (int c = 0; c < 2; c++) begin
        if (load_start[c])
          load_pending[c] <= 1'b0;
        if (state_write[c])
          load_pending[c] <= 1'b1;
        if (state_valid[c] && (valid_word_write[c] || conv_reset_end || bist_finished))
          load_pending[c] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loader
  // --------------------------------------------------------------------------

  logic [1:0] request;
  logic [1:0] acknowledged;
  logic       crossing_idle;
  logic [1:0] ready;

  assign crossing_idle = (request == 2'b00) && (acknowledged == 2'b00);

  // An entry that the engine holds is not loaded until its valid word is
  // written, so a chain never takes half of a set.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ready[c] = load_pending[c] && state_valid[c]
              && !(eng_lock && (eng_addr[8:4] == {1'(c), chain_state[c]}));
    end
  end

  assign load_start[0] = (loader == IDLE) && !loader_hold && !conv_in_reset && crossing_idle
                      && ready[0];
  assign load_start[1] = (loader == IDLE) && !loader_hold && !conv_in_reset && crossing_idle
                      && ready[1] && !ready[0];

  logic       signature_ok;
  logic       load_dropped;

  // A load that a converter reset overlaps is dropped: its set is not
  // offered, and a request still open when the reset begins is withdrawn,
  // so no set read before a converter reset reaches the chain after it.
  // The reset's end asks for a new load of every chain with a valid state.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      loader       <= IDLE;
      load_chain   <= 1'b0;
      load_entry   <= '0;
      read_step    <= '0;
      request      <= '0;
      load_dropped <= 1'b0;
    end else begin
      if (conv_in_reset)
        load_dropped <= 1'b1;

      case (loader)
        IDLE: begin
          read_step <= '0;
          if (|load_start) begin
            load_chain   <= load_start[1];
            load_entry   <= chain_state[load_start[1]];
            load_dropped <= 1'b0;
            loader       <= READ;
          end
        end

        READ: begin
          read_step <= read_step + 4'd1;
          if (read_step == 4'd7)
            loader <= FILL;
        end

        // two cycles for the data of the last two reads
        FILL: begin
          read_step <= read_step + 4'd1;
          if (read_step == 4'd9) begin
            if (!load_dropped && !conv_in_reset)
              request[load_chain] <= 1'b1;
            loader <= IDLE;
          end
        end

        default: loader <= IDLE;
      endcase

      for (int c = 0; c < 2; c++) begin
        if (acknowledged[c] || conv_in_reset)
          request[c] <= 1'b0;
      end
    end
  end

  assign loader_idle = (loader == IDLE);

  // --------------------------------------------------------------------------
  // Set source register
  // --------------------------------------------------------------------------

  // The source register has no reset and changes only while no transfer is
  // open, so a reset on either side never hands a chain a partial set. The
  // chain copies it straight into its active set before it acknowledges.
  logic filling;

  assign filling = ((loader == READ) || (loader == FILL)) && (read_step >= 4'd5);

  always_ff @(posedge clk_core) begin
    if (loader == READ && read_step == 4'd2) begin
      signature_ok <= (read_data[31:16] == SIGNATURE);
      previous     <= read_data[8];
      load_version <= (read_data[31:16] == SIGNATURE) ? read_data[7:0] : 8'h00;
      load_state   <= load_entry;
    end

    // Words are shifted in from the top, so word 0 ends at the bottom. An
    // indexed part-select on a computed base was read by Yosys as a write to
    // word 0 only.
    if (filling)
      load_set <= {(signature_ok ? read_data : 32'h0), load_set[159:32]};
  end

  // --------------------------------------------------------------------------
  // Converter side
  // --------------------------------------------------------------------------

  logic [1:0] request_conv;
  logic [1:0] acknowledge;

  iqc_sync #(.WIDTH(2)) u_request_sync (
    .clk   (clk_conv),
    .rst_n (rst_conv_n),
    .d     (request),
    .q     (request_conv)
  );

  // load offers the set until the chain takes it.
  assign load = request_conv & ~acknowledge & {2{!core_in_reset_conv}};

  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n)
      acknowledge <= '0;
    else
      acknowledge <= (acknowledge | (load & load_taken)) & request_conv;
  end

  iqc_sync #(.WIDTH(2)) u_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (acknowledge),
    .q     (acknowledged)
  );

  // State valid keeps following the core through a converter reset, so a
  // chain knows at the first edge after the reset whether to wait.
  logic [1:0] state_valid_conv;

  iqc_sync #(.WIDTH(2)) u_state_valid_sync (
    .clk   (clk_conv),
    .rst_n (1'b1),
    .d     (state_valid),
    .q     (state_valid_conv)
  );

  assign load_expected = state_valid_conv & {2{!core_in_reset_conv}};

endmodule
