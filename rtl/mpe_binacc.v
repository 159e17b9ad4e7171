module mpe_binacc (
    input  wire         clk,
    input  wire         rst,
    input  wire         sample_valid,
    input  wire [12:0]  sample_value,
    input  wire         sample_acc_en,
    input  wire         sample_bank,
    input  wire         sample_excuse,
    input  wire [1:0]   sample_pending,
    input  wire [9:0]   bin,
    input  wire         bin_in_range,
    input  wire [511:0] mem_rdata,
    output wire [7:0]   acc_mem_ce,
    output wire [7:0]   acc_mem_we,
    output wire [63:0]  acc_mem_addr,
    output wire [511:0] acc_mem_wdata,
    output wire [1:0]   acc_pending,
    output reg          st_overspeed,
    output reg          st_visit_drop,
    output reg          st_bin_sat
);

    localparam [19:0] COUNT_MAX = 20'hfffff;
    localparam [19:0] COUNT_LAST = 20'hffffe;

    integer i;
    integer j;

    // A visit record is {bank, bin[9:0], sum[32:0], count[19:0]} and lives in
    // memory {bank, bin[1:0]}. A profile word is {sum[43:0], count[19:0]}.

    // run merge
    reg        run_open;
    reg [10:0] run_key;
    reg [32:0] run_sum;
    reg [19:0] run_count;

    wire [10:0] sample_key = {sample_bank, bin};
    wire        take = sample_valid & bin_in_range & sample_acc_en;
    wire        extend = run_open & take & (sample_key == run_key);
    wire        run_full = extend & (run_count == COUNT_LAST);
    wire        run_other = run_open & ((sample_bank != run_key[10]) | ~sample_acc_en | (take & (bin != run_key[9:0])));
    wire        push = run_full | run_other;
    wire [32:0] merged_sum = run_sum + {{20{sample_value[12]}}, sample_value};
    wire [19:0] merged_count = run_count + 20'd1;
    wire [63:0] record = run_full ? {run_key, merged_sum, COUNT_MAX} : {run_key, run_sum, run_count};

    always @(posedge clk) begin
        if (rst) begin
            run_open <= 1'b0;
        end else if (take) begin
            run_open <= ~run_full;
        end else if (run_other) begin
            run_open <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            run_key <= sample_key;
            run_sum <= extend ? merged_sum : {{20{sample_value[12]}}, sample_value};
            run_count <= extend ? merged_count : 20'd1;
        end
    end

    // over-speed check
    reg       last_valid;
    reg [9:0] last_bin;
    reg       excuse_pending;

    wire        in_range = sample_valid & bin_in_range;
    wire [10:0] bin_step = {1'b0, bin} - {1'b0, last_bin};
    wire        bin_near = (bin_step == 11'd0) | (bin_step == 11'd1) | (bin_step == 11'h7ff);
    wire        excused = excuse_pending | sample_excuse;

    always @(posedge clk) begin
        if (rst) begin
            last_valid <= 1'b0;
            excuse_pending <= 1'b0;
            st_overspeed <= 1'b0;
        end else begin
            last_valid <= last_valid | in_range;
            excuse_pending <= excused & ~in_range;
            st_overspeed <= in_range & last_valid & ~bin_near & ~excused;
        end
        if (in_range) begin
            last_bin <= bin;
        end
    end

    // visit queue, oldest record in entry 0
    reg [7:0]   queue_valid;
    reg [511:0] queue_data;

    reg [3:0]   buffer_valid;
    wire        read = queue_valid[0] & ~&buffer_valid;
    wire        room = ~queue_valid[7] | read;
    wire        accept = push & room;

    wire [7:0]   shifted_valid = read ? {1'b0, queue_valid[7:1]} : queue_valid;
    wire [511:0] shifted_data = read ? {64'd0, queue_data[511:64]} : queue_data;
    wire [7:0]   slot = {8{accept}} & ~shifted_valid & {shifted_valid[6:0], 1'b1};

    always @(posedge clk) begin
        if (rst) begin
            queue_valid <= 8'd0;
            st_visit_drop <= 1'b0;
        end else begin
            queue_valid <= shifted_valid | slot;
            st_visit_drop <= push & ~room;
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            queue_data[64*i +: 64] <= slot[i] ? record : shifted_data[64*i +: 64];
        end
    end

    wire [63:0] head = queue_data[63:0];
    wire [10:0] head_key = head[63:53];
    wire [2:0]  head_memory = {head[63], head[54:53]};

    // read-modify-write stages
    reg        add_valid;
    reg [63:0] add_record;
    reg [7:0]  use_memory;
    reg        use_write;
    reg        use_forward;
    reg [63:0] forward_word;

    reg        write_valid;
    reg [10:0] write_key;
    reg [44:0] write_sum_raw;
    reg [20:0] write_count_raw;

    reg [43:0]  buffer_key;
    reg [255:0] buffer_word;
    reg [15:0]  buffer_older;

    // write stage value, saturated
    wire        sum_over = write_sum_raw[44] ^ write_sum_raw[43];
    wire        count_over = write_count_raw[20];
    wire [43:0] write_sum = sum_over ? {write_sum_raw[44], {43{~write_sum_raw[44]}}} : write_sum_raw[43:0];
    wire [19:0] write_count = count_over ? COUNT_MAX : write_count_raw[19:0];
    wire [63:0] write_word = {write_sum, write_count};
    wire [2:0]  write_memory = {write_key[10], write_key[1:0]};

    // forwarding for the record read now
    // The write stage's record, if it has the same key, lands in the buffer
    // this cycle, because its memory is the one being read.
    reg [3:0]  head_in_buffer;
    reg [63:0] buffer_match_word;

    always @(*) begin
        buffer_match_word = 64'd0;
        for (i = 0; i < 4; i = i + 1) begin
            head_in_buffer[i] = buffer_valid[i] & (buffer_key[11*i +: 11] == head_key);
            buffer_match_word = buffer_match_word | ({64{head_in_buffer[i]}} & buffer_word[64*i +: 64]);
        end
    end

    wire [10:0] add_key = add_record[63:53];
    wire        head_at_add = add_valid & (add_key == head_key);
    wire        head_at_write = write_valid & (write_key == head_key);
    wire        head_pending = head_at_write | |head_in_buffer;

    always @(posedge clk) begin
        if (rst) begin
            add_valid <= 1'b0;
        end else begin
            add_valid <= read;
        end
        add_record <= head;
        use_write <= head_at_add;
        use_forward <= ~head_at_add & head_pending;
        use_memory <= (head_at_add | head_pending) ? 8'd0 : (8'd1 << head_memory);
        forward_word <= head_at_write ? write_word : buffer_match_word;
    end

    // add
    reg [63:0] old_word;

    always @(*) begin
        old_word = ({64{use_write}} & write_word) | ({64{use_forward}} & forward_word);
        for (i = 0; i < 8; i = i + 1) begin
            old_word = old_word | ({64{use_memory[i]}} & mem_rdata[64*i +: 64]);
        end
    end

    wire [44:0] sum_raw = {old_word[63], old_word[63:20]} + {{12{add_record[52]}}, add_record[52:20]};
    wire [20:0] count_raw = {1'b0, old_word[19:0]} + {1'b0, add_record[19:0]};

    always @(posedge clk) begin
        if (rst) begin
            write_valid <= 1'b0;
            st_bin_sat <= 1'b0;
        end else begin
            write_valid <= add_valid;
            st_bin_sat <= write_valid & (sum_over | count_over);
        end
        write_key <= add_key;
        write_sum_raw <= sum_raw;
        write_count_raw <= count_raw;
    end

    // write step
    reg [3:0] write_hit;

    wire       write_blocked = read & (write_memory == head_memory);
    wire       write_conflict = write_valid & ~|write_hit & write_blocked;
    wire       write_direct = write_valid & ~|write_hit & ~write_blocked;
    wire [3:0] first_free = ~buffer_valid & {buffer_valid[2:0], 1'b1} & {buffer_valid[1:0], 2'b11} & {buffer_valid[0], 3'b111};
    wire [3:0] allocate = {4{write_conflict}} & first_free;

    // retire step, oldest eligible entry
    reg [3:0]  eligible;
    reg [3:0]  retire;
    reg [7:0]  retire_memory;
    reg [63:0] retire_word;
    reg [7:0]  retire_addr;
    reg [2:0]  entry_memory;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            entry_memory = {buffer_key[11*i + 10], buffer_key[11*i +: 2]};
            eligible[i] = buffer_valid[i] & ~write_hit[i] & ~(read & (entry_memory == head_memory)) & ~(write_direct & (entry_memory == write_memory));
        end
        for (i = 0; i < 4; i = i + 1) begin
            retire[i] = eligible[i];
            for (j = 0; j < 4; j = j + 1) begin
                if (j != i) begin
                    retire[i] = retire[i] & ~(eligible[j] & buffer_older[4*i + j]);
                end
            end
        end
        retire_memory = 8'd0;
        retire_word = 64'd0;
        retire_addr = 8'd0;
        for (i = 0; i < 4; i = i + 1) begin
            entry_memory = {buffer_key[11*i + 10], buffer_key[11*i +: 2]};
            retire_memory = retire_memory | ({8{retire[i]}} & (8'd1 << entry_memory));
            retire_word = retire_word | ({64{retire[i]}} & buffer_word[64*i +: 64]);
            retire_addr = retire_addr | ({8{retire[i]}} & buffer_key[11*i + 2 +: 8]);
        end
    end

    // The write step's hit is found a cycle ahead, from the buffer as this
    // cycle leaves it, to keep the key compare off the memory request paths.
    reg [3:0] hit_ahead;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            hit_ahead[i] = add_valid & ((allocate[i] & (write_key == add_key)) | (buffer_valid[i] & ~retire[i] & (buffer_key[11*i +: 11] == add_key)));
        end
    end

    // write buffer
    // buffer_older[4i + j] is set when entry j was taken before entry i.
    always @(posedge clk) begin
        if (rst) begin
            buffer_valid <= 4'd0;
            buffer_older <= 16'd0;
            write_hit <= 4'd0;
        end else begin
            write_hit <= hit_ahead;
            buffer_valid <= (buffer_valid & ~retire) | allocate;
            for (i = 0; i < 4; i = i + 1) begin
                for (j = 0; j < 4; j = j + 1) begin
                    if (allocate[i]) begin
                        buffer_older[4*i + j] <= (i != j);
                    end else if (allocate[j]) begin
                        buffer_older[4*i + j] <= 1'b0;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (allocate[i]) begin
                buffer_key[11*i +: 11] <= write_key;
            end
            if (allocate[i] | write_hit[i]) begin
                buffer_word[64*i +: 64] <= write_word;
            end
        end
    end

    // memory requests
    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_memory
            wire read_here = read & (head_memory == m);
            wire write_here = write_direct & (write_memory == m);
            assign acc_mem_ce[m] = read_here | write_here | retire_memory[m];
            assign acc_mem_we[m] = write_here | retire_memory[m];
            assign acc_mem_addr[8*m +: 8] = read_here ? head[62:55] : (write_here ? write_key[9:2] : retire_addr);
            assign acc_mem_wdata[64*m +: 64] = write_here ? write_word : retire_word;
        end
    endgenerate

    // visits not yet in memory
    reg [1:0] queue_pending;
    reg [1:0] buffer_pending;

    always @(*) begin
        queue_pending = 2'd0;
        for (i = 0; i < 8; i = i + 1) begin
            queue_pending = queue_pending | ({2{queue_valid[i]}} & {queue_data[64*i + 63], ~queue_data[64*i + 63]});
        end
        buffer_pending = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            buffer_pending = buffer_pending | ({2{buffer_valid[i]}} & {buffer_key[11*i + 10], ~buffer_key[11*i + 10]});
        end
    end

    wire [1:0] take_pending = {2{take}} & {sample_bank, ~sample_bank};
    wire [1:0] run_pending = {2{run_open}} & {run_key[10], ~run_key[10]};
    wire [1:0] add_pending = {2{add_valid}} & {add_key[10], ~add_key[10]};
    wire [1:0] write_pending = {2{write_valid}} & {write_key[10], ~write_key[10]};

    assign acc_pending = sample_pending | take_pending | run_pending | queue_pending | add_pending | write_pending | buffer_pending;

endmodule
