// Fixed-priority access to the four single-port context memories.
module context_arbiter (
  input  logic                 writeback_valid,
  input  logic [7:0]           writeback_exchange,
  input  logic [63:0]          writeback_data,

  input  logic                 start_valid,
  input  logic [7:0]           start_exchange,
  output logic                 start_grant,

  input  logic                 fetch_valid,
  input  logic                 fetch_write,
  input  logic [7:0]           fetch_exchange,
  input  logic [63:0]          fetch_data,
  output logic                 fetch_grant,

  input  logic                 final_valid,
  input  logic [7:0]           final_exchange,
  output logic                 final_grant,

  input  logic                 config_valid,
  input  logic                 config_write,
  input  logic [1:0]           config_word,
  input  logic [7:0]           config_exchange,
  input  logic [63:0]          config_data,
  output logic                 config_grant,

  output logic [3:0]           ram_enable,
  output logic [3:0]           ram_write,
  output logic [3:0][7:0]      ram_address,
  output logic [3:0][63:0]     ram_data);

  // Word use: frame start reads 0, 1 and 2, the fetch read takes 1 and 3,
  // the fetch write 3, the final-message read 1 and 2, the write-back 2.
  logic       fetch_read_grant;
  logic [3:0] busy;
  logic [3:0] config_hit;

  // GRANTS
  always_comb begin
    start_grant = start_valid && !writeback_valid;
    fetch_read_grant = fetch_valid && !fetch_write && !start_grant;
    fetch_grant = fetch_read_grant || (fetch_valid && fetch_write);
    final_grant = final_valid && !writeback_valid && !start_grant && !fetch_read_grant;
    busy[0] = start_grant;
    busy[1] = start_grant || fetch_read_grant || final_grant;
    busy[2] = writeback_valid || start_grant || final_grant;
    busy[3] = fetch_valid;
    config_grant = config_valid && !busy[config_word];
    for (int w = 0; w < 4; w++) begin
      config_hit[w] = config_grant && config_word == 2'(w);
    end
  end

  // WORD 0
  always_comb begin
    ram_enable[0] = start_grant || config_hit[0];
    ram_write[0] = config_hit[0] && config_write;
    ram_address[0] = start_grant ? start_exchange : config_exchange;
    ram_data[0] = config_data;
  end

  // WORD 1
  always_comb begin
    ram_enable[1] = busy[1] || config_hit[1];
    ram_write[1] = config_hit[1] && config_write;
    if (start_grant) begin
      ram_address[1] = start_exchange;
    end else if (fetch_read_grant) begin
      ram_address[1] = fetch_exchange;
    end else if (final_grant) begin
      ram_address[1] = final_exchange;
    end else begin
      ram_address[1] = config_exchange;
    end
    ram_data[1] = config_data;
  end

  // WORD 2
  always_comb begin
    ram_enable[2] = busy[2] || config_hit[2];
    ram_write[2] = writeback_valid || (config_hit[2] && config_write);
    if (writeback_valid) begin
      ram_address[2] = writeback_exchange;
      ram_data[2] = writeback_data;
    end else begin
      ram_address[2] = start_grant ? start_exchange : (final_grant ? final_exchange : config_exchange);
      ram_data[2] = config_data;
    end
  end

  // WORD 3
  always_comb begin
    ram_enable[3] = fetch_valid || config_hit[3];
    ram_write[3] = fetch_valid ? fetch_write : config_write;
    ram_address[3] = fetch_valid ? fetch_exchange : config_exchange;
    ram_data[3] = fetch_valid ? fetch_data : config_data;
  end

endmodule
