u_core.g_bank[*].u_bank.g_word[1].din0_pin[28]$_DFF_P_
u_core.g_bank[*].u_bank.g_word[1].din0_pin[29]$_DFF_P_
u_core.g_bank[*].u_bank.g_word[1].din0_pin[30]$_DFF_P_
u_core.g_bank[*].u_bank.g_word[1].din0_pin[31]$_DFF_P_
