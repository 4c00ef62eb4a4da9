LEVELS += seg_bank
seg_bank_RTL := rtl/seg_bank.sv rtl/table_unit.sv rtl/bank_trainer.sv rtl/bank_row_buffer.sv rtl/sram_256x128.sv
