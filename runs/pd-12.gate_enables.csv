gate,placed_slack_ps,routed_slack_ps,routed_startpoint
g_append[0].u_append_bank.g_table[0].u_cg_table.u_icg,340.2,128.9,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[0].u_append_bank.g_table[1].u_cg_table.u_icg,340.2,129.0,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[0].u_append_bank.g_table[2].u_cg_table.u_icg,340.2,115.6,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[0].u_append_bank.g_table[3].u_cg_table.u_icg,340.2,115.7,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[1].u_append_bank.g_table[0].u_cg_table.u_icg,340.7,200.4,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[1].u_append_bank.g_table[1].u_cg_table.u_icg,340.7,186.2,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[1].u_append_bank.g_table[2].u_cg_table.u_icg,340.7,187.3,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[1].u_append_bank.g_table[3].u_cg_table.u_icg,340.7,200.8,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[2].u_append_bank.g_table[0].u_cg_table.u_icg,269.9,209.0,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[2].u_append_bank.g_table[1].u_cg_table.u_icg,269.9,221.6,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[2].u_append_bank.g_table[2].u_cg_table.u_icg,270.0,209.0,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[2].u_append_bank.g_table[3].u_cg_table.u_icg,269.9,209.0,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[3].u_append_bank.g_table[0].u_cg_table.u_icg,333.8,134.8,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[3].u_append_bank.g_table[1].u_cg_table.u_icg,333.8,131.9,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[3].u_append_bank.g_table[2].u_cg_table.u_icg,333.9,134.6,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[3].u_append_bank.g_table[3].u_cg_table.u_icg,334.0,151.0,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[4].u_append_bank.g_table[0].u_cg_table.u_icg,337.9,182.8,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[4].u_append_bank.g_table[1].u_cg_table.u_icg,338.1,176.0,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[4].u_append_bank.g_table[2].u_cg_table.u_icg,338.4,176.1,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[4].u_append_bank.g_table[3].u_cg_table.u_icg,338.4,176.2,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[5].u_append_bank.g_table[0].u_cg_table.u_icg,443.7,211.2,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[5].u_append_bank.g_table[1].u_cg_table.u_icg,443.4,211.5,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[5].u_append_bank.g_table[2].u_cg_table.u_icg,443.5,229.1,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[5].u_append_bank.g_table[3].u_cg_table.u_icg,443.4,211.5,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[6].u_append_bank.g_table[0].u_cg_table.u_icg,316.0,98.4,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[6].u_append_bank.g_table[1].u_cg_table.u_icg,316.1,83.8,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[6].u_append_bank.g_table[2].u_cg_table.u_icg,316.1,83.4,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[6].u_append_bank.g_table[3].u_cg_table.u_icg,316.1,83.9,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[7].u_append_bank.g_table[0].u_cg_table.u_icg,332.1,110.3,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[7].u_append_bank.g_table[1].u_cg_table.u_icg,332.8,109.3,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[7].u_append_bank.g_table[2].u_cg_table.u_icg,332.1,110.2,u_reset_hold.holding$_SDFF_PP1_/QN
g_append[7].u_append_bank.g_table[3].u_cg_table.u_icg,332.7,108.9,u_reset_hold.holding$_SDFF_PP1_/QN
