# Clock gates that stay shut during reset, so the registers behind them never see it
s/assign gate_enable = enable \| ~rst_n;/assign gate_enable = enable;/
