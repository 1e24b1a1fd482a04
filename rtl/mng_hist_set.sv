// Port muxes and read registers of one histogram set
module mng_hist_set #(
  parameter bit SET = 1'b0
) (
  input  logic             clk,

  // Fold unit
  input  logic             fold_read_valid,
  input  logic             fold_read_set,
  input  logic [1:0]       fold_read_bank,
  input  logic [8:0]       fold_read_word,
  input  logic             fold_write_valid,
  input  logic             fold_write_set,
  input  logic [1:0]       fold_write_bank,
  input  logic [8:0]       fold_write_word,
  input  logic [15:0]      fold_write_count,

  // Correlator, on the searched set only
  input  logic             search_select,
  input  logic             corr_read_en,
  input  logic [3:0][8:0]  corr_read_addr,
  input  logic [3:0]       corr_clear_en,
  input  logic [3:0][8:0]  corr_clear_addr,

  // Clear after reset and enable
  input  logic             clear_en,
  input  logic [8:0]       clear_addr,

  // Bank pins
  output logic [3:0]       bank_write_en,
  output logic [3:0][8:0]  bank_write_addr,
  output logic [3:0][15:0] bank_write_data,
  output logic [3:0]       bank_read_en,
  output logic [3:0][8:0]  bank_read_addr,
  input  logic [3:0][15:0] bank_read_data,

  output logic [3:0][15:0] read_data
);

  always_comb begin
    for (int k = 0; k < 4; k++) begin

      // Port B: correlator reads while searched, fold reads otherwise
      if (search_select) begin
        bank_read_en[k] = corr_read_en;
        bank_read_addr[k] = corr_read_addr[k];
      end else begin
        bank_read_en[k] = fold_read_valid && (fold_read_set == SET) && (fold_read_bank == k[1:0]);
        bank_read_addr[k] = fold_read_word;
      end

      // Port A: initial clear, correlator clear or fold write
      if (clear_en) begin
        bank_write_en[k] = 1'b1;
        bank_write_addr[k] = clear_addr;
        bank_write_data[k] = '0;
      end else if (search_select) begin
        bank_write_en[k] = corr_clear_en[k];
        bank_write_addr[k] = corr_clear_addr[k];
        bank_write_data[k] = '0;
      end else begin
        bank_write_en[k] = fold_write_valid && (fold_write_set == SET) && (fold_write_bank == k[1:0]);
        bank_write_addr[k] = fold_write_word;
        bank_write_data[k] = fold_write_count;
      end
    end
  end

  // Read registers, placed at the bank pins with nothing ahead of them
  always_ff @(posedge clk) begin
    read_data <= bank_read_data;
  end

endmodule
