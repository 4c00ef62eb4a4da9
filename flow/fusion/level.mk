LEVELS += fusion
fusion_RTL := rtl/fusion.sv rtl/table_unit.sv rtl/choice_trainer.sv rtl/fusion_trainer.sv rtl/fusion_row_buffer.sv \
  rtl/fusion_select.sv rtl/set_history.sv rtl/sram_256x64.sv rtl/sram_64x256.sv
