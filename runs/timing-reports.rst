Timing reports of route-0692-af
===============================

These figures come from the final database of run route-0692-af (commit
``cebd5f6``), timed by ``make reports`` at commit ``3b9a02f``, one session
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
func     SS      46.2       0.0        16.3      0.0
func     FF      188.5      0.0        5.9       0.0
func     TT      149.2      0.0        10.2      0.0
shift    SS      166.8      0.0        16.3      0.0
shift    FF      397.0      0.0        5.9       0.0
shift    TT      322.8      0.0        10.2      0.0
capture  SS      46.2       0.0        16.3      0.0
capture  FF      188.6      0.0        5.9       0.0
capture  TT      149.4      0.0        10.2      0.0
=======  ======  =========  =========  ========  ========

Worst path of each clock
------------------------

Each row gives the worst path that ends on the clock's registers or on
ports timed against it.

Setup:

=======  ======  ========  ======  =============================================================  ========================================================
Mode     Corner  Clock     Slack   Start                                                          End
=======  ======  ========  ======  =============================================================  ========================================================
func     SS      link_occ  55.4    ``gen_engine[0].u_engine.u_framer.state_head1$_SDFF_PP0_/QN``  ``gen_engine[0].u_engine.u_framer.crc[24]$_SDFF_PP1_/D``
func     SS      fab_occ   46.2    ``fabric_in_valid``                                            ``u_intake.skid_data[99]$_DFFE_PP_/D``
func     FF      link_occ  188.5   ``fc0_tx_ready``                                               ``gen_engine[2].u_engine.u_gate_e1.gen_lvt.u_cell/ENA``
func     FF      fab_occ   236.0   ``fabric_in_valid``                                            ``u_intake.skid_data[99]$_DFFE_PP_/D``
func     TT      link_occ  149.2   ``fc0_tx_ready``                                               ``gen_engine[2].u_engine.u_gate_e1.gen_lvt.u_cell/ENA``
func     TT      fab_occ   168.4   ``fabric_in_valid``                                            ``u_intake.skid_data[99]$_DFFE_PP_/D``
shift    SS      link_clk  192.0   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   404.1   ``u_fab_ctl.pulse_second$_DFF_P_/QN``                          ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  5657.7  ``u_sched.u_table.final_kind[431]$_DFFE_PP_/QN``               ``scan_out[29]``
shift    SS      fab_occ   5592.7  ``u_config.out_data[110]$_DFFE_PP_/QN``                        ``scan_out[8]``
shift    FF      link_clk  397.0   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   653.0   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  5798.2  ``u_sched.u_table.port[480]$_DFFE_PP_/QN``                     ``scan_out[31]``
shift    FF      fab_occ   5772.5  ``u_config.out_data[110]$_DFFE_PP_/QN``                        ``scan_out[8]``
shift    TT      link_clk  322.8   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   562.4   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  5749.4  ``u_sched.u_table.port[480]$_DFFE_PP_/QN``                     ``scan_out[31]``
shift    TT      fab_occ   5707.7  ``u_config.out_data[110]$_DFFE_PP_/QN``                        ``scan_out[8]``
capture  SS      link_clk  193.4   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      fab_clk   404.4   ``u_fab_ctl.pulse_second$_DFF_P_/QN``                          ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      link_occ  55.4    ``gen_engine[0].u_engine.u_framer.state_head1$_SDFF_PP0_/QN``  ``gen_engine[0].u_engine.u_framer.crc[24]$_SDFF_PP1_/D``
capture  SS      fab_occ   46.2    ``fabric_in_valid``                                            ``u_intake.skid_data[99]$_DFFE_PP_/D``
capture  FF      link_clk  397.1   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      fab_clk   653.6   ``u_fab_ctl.pulse_second$_DFF_P_/QN``                          ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      link_occ  188.6   ``fc0_tx_ready``                                               ``gen_engine[2].u_engine.u_gate_e1.gen_lvt.u_cell/ENA``
capture  FF      fab_occ   236.0   ``fabric_in_valid``                                            ``u_intake.skid_data[99]$_DFFE_PP_/D``
capture  TT      link_clk  324.8   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      fab_clk   564.3   ``u_fab_ctl.pulse_second$_DFF_P_/QN``                          ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      link_occ  149.4   ``fc0_tx_ready``                                               ``gen_engine[2].u_engine.u_gate_e1.gen_lvt.u_cell/ENA``
capture  TT      fab_occ   168.5   ``fabric_in_valid``                                            ``u_intake.skid_data[99]$_DFFE_PP_/D``
=======  ======  ========  ======  =============================================================  ========================================================

Hold:

=======  ======  ========  =====  ===================================================================  ======================================================================
Mode     Corner  Clock     Slack  Start                                                                End
=======  ======  ========  =====  ===================================================================  ======================================================================
func     SS      link_occ  16.3   ``gen_engine[0].u_engine.u_prefetch.take_pointer[0]$_SDFF_PP0_/QN``  ``gen_engine[0].u_engine.u_prefetch.tag_sector_start[0]$_DFFE_PP_/SI``
func     SS      fab_occ   25.5   ``u_intake.s4_count[0]$_DFFE_PP_/QN``                                ``u_intake.s3_valid$_SDFFE_PP0P_/SI``
func     FF      link_occ  5.9    ``u_sched.u_planner.state[0]$_SDFFE_PP0P_/QN``                       ``u_sched.u_planner.state[1]$_SDFFE_PP0P_/SI``
func     FF      fab_occ   8.7    ``u_intake.s5_data[35]$_DFFE_PP_/QN``                                ``u_intake.s5_data[227]$_DFFE_PP_/SI``
func     TT      link_occ  10.2   ``gen_engine[0].u_engine.u_prefetch.take_pointer[0]$_SDFF_PP0_/QN``  ``gen_engine[0].u_engine.u_prefetch.tag_sector_start[0]$_DFFE_PP_/SI``
func     TT      fab_occ   14.7   ``u_intake.s4_count[0]$_DFFE_PP_/QN``                                ``u_intake.s3_valid$_SDFFE_PP0P_/SI``
shift    SS      link_clk  379.9  ``u_link_ctl.pulse_second$_DFF_P_/QN``                               ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   461.6  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                                 ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  16.3   ``gen_engine[0].u_engine.u_prefetch.take_pointer[0]$_SDFF_PP0_/QN``  ``gen_engine[0].u_engine.u_prefetch.tag_sector_start[0]$_DFFE_PP_/SI``
shift    SS      fab_occ   25.5   ``u_intake.s4_count[0]$_DFFE_PP_/QN``                                ``u_intake.s3_valid$_SDFFE_PP0P_/SI``
shift    FF      link_clk  215.9  ``u_link_ctl.pulse_second$_DFF_P_/QN``                               ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   254.2  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                                 ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  5.9    ``u_sched.u_planner.state[0]$_SDFFE_PP0P_/QN``                       ``u_sched.u_planner.state[1]$_SDFFE_PP0P_/SI``
shift    FF      fab_occ   8.7    ``u_intake.s5_data[35]$_DFFE_PP_/QN``                                ``u_intake.s5_data[227]$_DFFE_PP_/SI``
shift    TT      link_clk  274.7  ``u_link_ctl.pulse_second$_DFF_P_/QN``                               ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   329.5  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                                 ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  10.2   ``gen_engine[0].u_engine.u_prefetch.take_pointer[0]$_SDFF_PP0_/QN``  ``gen_engine[0].u_engine.u_prefetch.tag_sector_start[0]$_DFFE_PP_/SI``
shift    TT      fab_occ   14.7   ``u_intake.s4_count[0]$_DFFE_PP_/QN``                                ``u_intake.s3_valid$_SDFFE_PP0P_/SI``
capture  SS      link_clk  133.1  ``u_link_ctl.u_trigger_sync.sync_stage[0]$_DFF_P_/QN``               ``u_link_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/D``
capture  SS      fab_clk   173.5  ``u_fab_ctl.trigger_prev$_DFF_P_/QN``                                ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  SS      link_occ  16.3   ``gen_engine[0].u_engine.u_prefetch.take_pointer[0]$_SDFF_PP0_/QN``  ``gen_engine[0].u_engine.u_prefetch.tag_sector_start[0]$_DFFE_PP_/SI``
capture  SS      fab_occ   25.5   ``u_intake.s4_count[0]$_DFFE_PP_/QN``                                ``u_intake.s3_valid$_SDFFE_PP0P_/SI``
capture  FF      link_clk  66.3   ``u_link_ctl.u_trigger_sync.sync_stage[0]$_DFF_P_/QN``               ``u_link_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/D``
capture  FF      fab_clk   92.4   ``u_fab_ctl.trigger_prev$_DFF_P_/QN``                                ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  FF      link_occ  5.9    ``u_sched.u_planner.state[0]$_SDFFE_PP0P_/QN``                       ``u_sched.u_planner.state[1]$_SDFFE_PP0P_/SI``
capture  FF      fab_occ   8.7    ``u_intake.s5_data[35]$_DFFE_PP_/QN``                                ``u_intake.s5_data[227]$_DFFE_PP_/SI``
capture  TT      link_clk  92.0   ``u_link_ctl.u_trigger_sync.sync_stage[0]$_DFF_P_/QN``               ``u_link_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/D``
capture  TT      fab_clk   123.5  ``u_fab_ctl.trigger_prev$_DFF_P_/QN``                                ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  TT      link_occ  10.2   ``gen_engine[0].u_engine.u_prefetch.take_pointer[0]$_SDFF_PP0_/QN``  ``gen_engine[0].u_engine.u_prefetch.tag_sector_start[0]$_DFFE_PP_/SI``
capture  TT      fab_occ   14.7   ``u_intake.s4_count[0]$_DFFE_PP_/QN``                                ``u_intake.s3_valid$_SDFFE_PP0P_/SI``
=======  ======  ========  =====  ===================================================================  ======================================================================

