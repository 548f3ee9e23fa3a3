clamps-1: the clamp check on signoff-6's routed top
===================================================

``openroad -python -exit tests/power/check_clamps.py --no-buffers build/flow/dory_pdec/results/asap7/dory_pdec/base/6_final.odb``,
step ``clamps`` of signoff-6 (commit 0b51a64). For each output of the partition instance ``u_core``: its clamp
instance and cell, the value it clamps to, and the enable's always-on source flop (and the ``scan_mode``
override gate). The lines below are the check's report, without the tool's banner; the hand-off carries the
same report as ``reports/clamps.log``.

.. code-block:: text

   pass core_busy: u_clamps.g_and[15].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[0]: u_clamps.g_and[2].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[1]: u_clamps.g_and[3].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[2]: u_clamps.g_and[4].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[3]: u_clamps.g_and[5].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[4]: u_clamps.g_and[6].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[5]: u_clamps.g_and[7].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[6]: u_clamps.g_and[8].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[7]: u_clamps.g_and[9].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[8]: u_clamps.g_and[10].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[9]: u_clamps.g_and[11].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[10]: u_clamps.g_and[12].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[11]: u_clamps.g_and[13].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles[12]: u_clamps.g_and[14].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass dec_cycles_valid: u_clamps.g_and[1].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass desc_pop: u_clamps.g_and[62].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass llr_ready: u_clamps.g_and[61].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_crc_ok: u_clamps.g_and[26].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[0]: u_clamps.g_and[28].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[1]: u_clamps.g_and[29].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[2]: u_clamps.g_and[30].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[3]: u_clamps.g_and[31].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[4]: u_clamps.g_and[32].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[5]: u_clamps.g_and[33].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[6]: u_clamps.g_and[34].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[7]: u_clamps.g_and[35].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[8]: u_clamps.g_and[36].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[9]: u_clamps.g_and[37].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[10]: u_clamps.g_and[38].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[11]: u_clamps.g_and[39].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[12]: u_clamps.g_and[40].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[13]: u_clamps.g_and[41].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[14]: u_clamps.g_and[42].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[15]: u_clamps.g_and[43].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[16]: u_clamps.g_and[44].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[17]: u_clamps.g_and[45].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[18]: u_clamps.g_and[46].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[19]: u_clamps.g_and[47].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[20]: u_clamps.g_and[48].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[21]: u_clamps.g_and[49].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[22]: u_clamps.g_and[50].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[23]: u_clamps.g_and[51].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[24]: u_clamps.g_and[52].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[25]: u_clamps.g_and[53].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[26]: u_clamps.g_and[54].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[27]: u_clamps.g_and[55].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[28]: u_clamps.g_and[56].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[29]: u_clamps.g_and[57].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[30]: u_clamps.g_and[58].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_data[31]: u_clamps.g_and[59].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_last: u_clamps.g_and[27].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass res_valid: u_clamps.g_and[60].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[0]: u_clamps.g_and[63].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[1]: u_clamps.g_and[64].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[2]: u_clamps.g_and[65].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[3]: u_clamps.g_and[66].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[4]: u_clamps.g_and[67].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[5]: u_clamps.g_and[68].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[6]: u_clamps.g_and[69].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[7]: u_clamps.g_and[70].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[8]: u_clamps.g_and[71].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[9]: u_clamps.g_and[72].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[10]: u_clamps.g_and[73].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[11]: u_clamps.g_and[74].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[12]: u_clamps.g_and[75].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass scan_out[13]: u_clamps.g_and[76].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass tbl_lock: u_clamps.g_and[25].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass tbl_rd_addr[0]: u_clamps.g_and[16].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass tbl_rd_addr[1]: u_clamps.g_and[17].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass tbl_rd_addr[2]: u_clamps.g_and[18].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass tbl_rd_addr[3]: u_clamps.g_and[19].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass tbl_rd_addr[4]: u_clamps.g_and[20].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass tbl_rd_addr[5]: u_clamps.g_and[21].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass tbl_rd_addr[6]: u_clamps.g_and[22].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass tbl_rd_addr[7]: u_clamps.g_and[23].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass tbl_rd_en: u_clamps.g_and[24].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   pass uci_reject: u_clamps.g_and[0].u_clamp AND2x2_ASAP7_75t_R clamps to 0, enable u_power.clamp_en$_SDFF_PP1_/QN and scan_mode through _3272_
   partition u_core: 77 outputs, 77 clamped, 0 through buffers, 0 misses
   clamps: 77 AND2 clamp to 0, 0 OR2 clamp to 1
   enable flops: u_power.clamp_en$_SDFF_PP1_ (SDFHx1_ASAP7_75t_L, 77 clamps)
   scan_mode override gates: _3272_ (OR2x2_ASAP7_75t_SL)
