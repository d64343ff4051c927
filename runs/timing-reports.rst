Timing reports of route-0692-k
==============================

These figures come from the final database of run route-0692-k (commit
``f14198a``), timed by ``make reports`` at commit ``f7dc9e5``, one session
for each mode and corner with the project's constraints and the parasitics
extracted from the final database, and written here by
``make timing-summary``.
Times are in ps, with 5% on-chip variation and 10% at the SRAMs.
The reports themselves stay in ``build/reports``.

Summary
-------

=======  ======  =========  =========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
=======  ======  =========  =========  ========  ========
func     SS      60.6       0.0        20.5      0.0
func     FF      185.9      0.0        5.9       0.0
func     TT      148.0      0.0        11.0      0.0
shift    SS      175.9      0.0        20.5      0.0
shift    FF      381.3      0.0        5.9       0.0
shift    TT      305.9      0.0        11.0      0.0
capture  SS      60.6       0.0        20.5      0.0
capture  FF      185.9      0.0        5.9       0.0
capture  TT      148.0      0.0        11.0      0.0
=======  ======  =========  =========  ========  ========

Worst path of each clock
------------------------

Each row gives the worst path that ends on the clock's registers or on
ports timed against it.

Setup:

=======  ======  ========  ======  =================================================  =======================================================
Mode     Corner  Clock     Slack   Start                                              End
=======  ======  ========  ======  =================================================  =======================================================
func     SS      link_occ  60.6    ``u_sched.u_planner.piece_short[8]$_DFFE_PP_/QN``  ``u_sched.u_planner.total[8]$_DFFE_PP_/D``
func     SS      fab_occ   61.4    ``u_intake.s3_position[0]$_DFFE_PP_/QN``           ``u_intake.s4_rotate[4]$_DFFE_PP_/D``
func     FF      link_occ  185.9   ``fc0_tx_ready``                                   ``gen_engine[2].u_engine.u_gate_e1.gen_lvt.u_cell/ENA``
func     FF      fab_occ   243.9   ``fabric_out_ready``                               ``u_config.out_data[7]$_DFFE_PP_/D``
func     TT      link_occ  148.0   ``fc0_tx_ready``                                   ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
func     TT      fab_occ   190.5   ``fabric_in_valid``                                ``u_intake.skid_data[430]$_DFFE_PP_/D``
shift    SS      link_clk  175.9   ``u_link_ctl.pulse_second$_DFF_P_/QN``             ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   266.2   ``u_fab_ctl.pulse_second$_DFF_P_/QN``              ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  5562.7  ``u_sched.u_table.final_kind[499]$_DFFE_PP_/QN``   ``scan_out[29]``
shift    SS      fab_occ   5673.7  ``u_intake.s3_data[22]$_DFFE_PP_/QN``              ``scan_out[14]``
shift    FF      link_clk  381.3   ``u_link_ctl.pulse_second$_DFF_P_/QN``             ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   584.5   ``u_fab_ctl.pulse_second$_DFF_P_/QN``              ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  5764.9  ``u_sched.u_table.final_kind[499]$_DFFE_PP_/QN``   ``scan_out[29]``
shift    FF      fab_occ   5808.1  ``u_config.out_data[77]$_DFFE_PP_/QN``             ``scan_out[9]``
shift    TT      link_clk  305.9   ``u_link_ctl.pulse_second$_DFF_P_/QN``             ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   468.1   ``u_fab_ctl.pulse_second$_DFF_P_/QN``              ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  5697.0  ``u_sched.u_table.final_kind[499]$_DFFE_PP_/QN``   ``scan_out[29]``
shift    TT      fab_occ   5767.0  ``u_config.out_data[77]$_DFFE_PP_/QN``             ``scan_out[9]``
capture  SS      link_clk  178.1   ``u_link_ctl.pulse_second$_DFF_P_/QN``             ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      fab_clk   275.0   ``u_fab_ctl.pulse_second$_DFF_P_/QN``              ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      link_occ  60.6    ``u_sched.u_planner.piece_short[8]$_DFFE_PP_/QN``  ``u_sched.u_planner.total[8]$_DFFE_PP_/D``
capture  SS      fab_occ   61.4    ``u_intake.s3_position[0]$_DFFE_PP_/QN``           ``u_intake.s4_rotate[4]$_DFFE_PP_/D``
capture  FF      link_clk  386.7   ``u_link_ctl.pulse_second$_DFF_P_/QN``             ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      fab_clk   589.4   ``u_fab_ctl.pulse_second$_DFF_P_/QN``              ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      link_occ  185.9   ``fc0_tx_ready``                                   ``gen_engine[2].u_engine.u_gate_e1.gen_lvt.u_cell/ENA``
capture  FF      fab_occ   243.9   ``fabric_out_ready``                               ``u_config.out_data[7]$_DFFE_PP_/D``
capture  TT      link_clk  311.3   ``u_link_ctl.pulse_second$_DFF_P_/QN``             ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      fab_clk   474.3   ``u_fab_ctl.pulse_second$_DFF_P_/QN``              ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      link_occ  148.0   ``fc0_tx_ready``                                   ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
capture  TT      fab_occ   190.5   ``fabric_in_valid``                                ``u_intake.skid_data[430]$_DFFE_PP_/D``
=======  ======  ========  ======  =================================================  =======================================================

Hold:

=======  ======  ========  =====  =============================================================  =============================================================
Mode     Corner  Clock     Slack  Start                                                          End
=======  ======  ========  =====  =============================================================  =============================================================
func     SS      link_occ  20.5   ``gen_engine[2].u_engine.u_framer.tx_data[40]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_framer.tx_data[50]$_SDFF_PP0_/SI``
func     SS      fab_occ   22.4   ``u_intake.gen_engine[0].u_queue.wr_mask[1]$_DFF_P_/QN``       ``u_intake.gen_engine[0].u_queue.wr_data[22]$_DFF_P_/SI``
func     FF      link_occ  5.9    ``gen_engine[2].u_engine.u_framer.tx_data[40]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_framer.tx_data[50]$_SDFF_PP0_/SI``
func     FF      fab_occ   8.0    ``u_intake.gen_engine[2].u_queue.wr_mask[26]$_DFF_P_/QN``      ``u_intake.gen_engine[2].u_queue.wr_mask[25]$_DFF_P_/SI``
func     TT      link_occ  11.0   ``gen_engine[2].u_engine.u_framer.tx_data[40]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_framer.tx_data[50]$_SDFF_PP0_/SI``
func     TT      fab_occ   13.1   ``u_intake.gen_engine[0].u_queue.wr_mask[1]$_DFF_P_/QN``       ``u_intake.gen_engine[0].u_queue.wr_data[22]$_DFF_P_/SI``
shift    SS      link_clk  378.7  ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   540.8  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  20.5   ``gen_engine[2].u_engine.u_framer.tx_data[40]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_framer.tx_data[50]$_SDFF_PP0_/SI``
shift    SS      fab_occ   22.4   ``u_intake.gen_engine[0].u_queue.wr_mask[1]$_DFF_P_/QN``       ``u_intake.gen_engine[0].u_queue.wr_data[22]$_DFF_P_/SI``
shift    FF      link_clk  218.6  ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   297.7  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  5.9    ``gen_engine[2].u_engine.u_framer.tx_data[40]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_framer.tx_data[50]$_SDFF_PP0_/SI``
shift    FF      fab_occ   7.6    ``fabric_in_data[119]``                                        ``u_intake.skid_data[375]$_DFFE_PP_/D``
shift    TT      link_clk  276.3  ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   387.4  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  11.0   ``gen_engine[2].u_engine.u_framer.tx_data[40]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_framer.tx_data[50]$_SDFF_PP0_/SI``
shift    TT      fab_occ   13.1   ``u_intake.gen_engine[0].u_queue.wr_mask[1]$_DFF_P_/QN``       ``u_intake.gen_engine[0].u_queue.wr_data[22]$_DFF_P_/SI``
capture  SS      link_clk  170.2  ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.pulse_second$_DFF_P_/D``
capture  SS      fab_clk   244.5  ``u_fab_ctl.u_trigger_sync.sync_stage[0]$_DFF_P_/QN``          ``u_fab_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/D``
capture  SS      link_occ  20.5   ``gen_engine[2].u_engine.u_framer.tx_data[40]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_framer.tx_data[50]$_SDFF_PP0_/SI``
capture  SS      fab_occ   22.4   ``u_intake.gen_engine[0].u_queue.wr_mask[1]$_DFF_P_/QN``       ``u_intake.gen_engine[0].u_queue.wr_data[22]$_DFF_P_/SI``
capture  FF      link_clk  91.8   ``u_link_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/QN``         ``u_link_ctl.trigger_prev$_DFF_P_/D``
capture  FF      fab_clk   128.2  ``u_fab_ctl.u_trigger_sync.sync_stage[0]$_DFF_P_/QN``          ``u_fab_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/D``
capture  FF      link_occ  5.9    ``gen_engine[2].u_engine.u_framer.tx_data[40]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_framer.tx_data[50]$_SDFF_PP0_/SI``
capture  FF      fab_occ   8.0    ``u_intake.gen_engine[2].u_queue.wr_mask[26]$_DFF_P_/QN``      ``u_intake.gen_engine[2].u_queue.wr_mask[25]$_DFF_P_/SI``
capture  TT      link_clk  121.9  ``u_link_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/QN``         ``u_link_ctl.trigger_prev$_DFF_P_/D``
capture  TT      fab_clk   172.0  ``u_fab_ctl.u_trigger_sync.sync_stage[0]$_DFF_P_/QN``          ``u_fab_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/D``
capture  TT      link_occ  11.0   ``gen_engine[2].u_engine.u_framer.tx_data[40]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_framer.tx_data[50]$_SDFF_PP0_/SI``
capture  TT      fab_occ   13.1   ``u_intake.gen_engine[0].u_queue.wr_mask[1]$_DFF_P_/QN``       ``u_intake.gen_engine[0].u_queue.wr_data[22]$_DFF_P_/SI``
=======  ======  ========  =====  =============================================================  =============================================================

