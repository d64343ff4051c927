Timing reports of route-0692-ac
===============================

These figures come from the final database of run route-0692-ac (commit
``5101360``), timed by ``make reports`` at commit ``ef6d809``, one session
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
func     SS      55.8       0.0        20.4      0.0
func     FF      186.0      0.0        6.6       0.0
func     TT      147.9      0.0        10.2      0.0
shift    SS      151.0      0.0        20.4      0.0
shift    FF      408.9      0.0        6.4       0.0
shift    TT      317.5      0.0        10.2      0.0
capture  SS      55.8       0.0        20.4      0.0
capture  FF      186.0      0.0        6.6       0.0
capture  TT      147.9      0.0        10.2      0.0
=======  ======  =========  =========  ========  ========

Worst path of each clock
------------------------

Each row gives the worst path that ends on the clock's registers or on
ports timed against it.

Setup:

=======  ======  ========  ======  =============================================================  =======================================================
Mode     Corner  Clock     Slack   Start                                                          End
=======  ======  ========  ======  =============================================================  =======================================================
func     SS      link_occ  55.8    ``gen_engine[3].u_engine.u_framer.state_head3$_SDFF_PP0_/QN``  ``gen_engine[3].u_engine.u_framer.crc[9]$_SDFF_PP1_/D``
func     SS      fab_occ   68.2    ``fabric_in_valid``                                            ``u_intake.skid_data[508]$_DFFE_PP_/D``
func     FF      link_occ  186.0   ``fc3_tx_ready``                                               ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
func     FF      fab_occ   244.3   ``fabric_in_valid``                                            ``u_intake.skid_data[494]$_DFFE_PP_/D``
func     TT      link_occ  147.9   ``u_sched.port_owner[9]$_SDFFE_PP0P_/QN``                      ``fc2_tx_data[20]``
func     TT      fab_occ   182.6   ``fabric_in_valid``                                            ``u_intake.skid_data[508]$_DFFE_PP_/D``
shift    SS      link_clk  239.3   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   344.8   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  5614.5  ``u_sched.u_table.port[350]$_DFFE_PP_/QN``                     ``scan_out[31]``
shift    SS      fab_occ   5641.7  ``u_config.out_data[22]$_DFFE_PP_/QN``                         ``scan_out[8]``
shift    FF      link_clk  420.8   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   624.7   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  5787.5  ``u_sched.u_table.port[350]$_DFFE_PP_/QN``                     ``scan_out[31]``
shift    FF      fab_occ   5797.8  ``u_config.out_data[22]$_DFFE_PP_/QN``                         ``scan_out[8]``
shift    TT      link_clk  355.6   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   522.6   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  5727.5  ``u_sched.u_table.port[350]$_DFFE_PP_/QN``                     ``scan_out[31]``
shift    TT      fab_occ   5743.1  ``u_intake.s5_data[52]$_DFFE_PP_/QN``                          ``scan_out[13]``
capture  SS      link_clk  239.5   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      fab_clk   349.9   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      link_occ  55.8    ``gen_engine[3].u_engine.u_framer.state_head3$_SDFF_PP0_/QN``  ``gen_engine[3].u_engine.u_framer.crc[9]$_SDFF_PP1_/D``
capture  SS      fab_occ   68.2    ``fabric_in_valid``                                            ``u_intake.skid_data[508]$_DFFE_PP_/D``
capture  FF      link_clk  422.5   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      fab_clk   627.2   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      link_occ  186.0   ``fc3_tx_ready``                                               ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
capture  FF      fab_occ   244.3   ``fabric_in_valid``                                            ``u_intake.skid_data[494]$_DFFE_PP_/D``
capture  TT      link_clk  357.7   ``u_link_ctl.pulse_first$_DFF_P_/QN``                          ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      fab_clk   525.9   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                           ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      link_occ  147.9   ``u_sched.port_owner[9]$_SDFFE_PP0P_/QN``                      ``fc2_tx_data[20]``
capture  TT      fab_occ   182.6   ``fabric_in_valid``                                            ``u_intake.skid_data[508]$_DFFE_PP_/D``
=======  ======  ========  ======  =============================================================  =======================================================

Hold:

=======  ======  ========  =====  ==========================================  ===============================================
Mode     Corner  Clock     Slack  Start                                       End
=======  ======  ========  =====  ==========================================  ===============================================
func     SS      link_occ  20.4   ``u_sched.sweep_item[0]$_DFF_P_/QN``        ``u_sched.flight_exchange[29]$_DFFE_PP_/SI``
func     SS      fab_occ   26.7   ``u_intake.s2_lane_shift[1]$_DFFE_PP_/QN``  ``u_intake.s4_count[5]$_DFFE_PP_/SI``
func     FF      link_occ  6.6    ``u_sched.sweep_item[0]$_DFF_P_/QN``        ``u_sched.flight_exchange[29]$_DFFE_PP_/SI``
func     FF      fab_occ   9.3    ``u_config.out_data[93]$_DFFE_PP_/QN``      ``u_config.out_data[125]$_DFFE_PP_/SI``
func     TT      link_occ  10.2   ``u_sched.sweep_item[0]$_DFF_P_/QN``        ``u_sched.flight_exchange[29]$_DFFE_PP_/SI``
func     TT      fab_occ   16.5   ``u_intake.s2_lane_shift[1]$_DFFE_PP_/QN``  ``u_intake.s4_count[5]$_DFFE_PP_/SI``
shift    SS      link_clk  342.4  ``u_link_ctl.pulse_second$_DFF_P_/QN``      ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   482.9  ``u_fab_ctl.pulse_second$_DFF_P_/QN``       ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  20.4   ``u_sched.sweep_item[0]$_DFF_P_/QN``        ``u_sched.flight_exchange[29]$_DFFE_PP_/SI``
shift    SS      fab_occ   26.1   ``fabric_in_beat[4]``                       ``u_intake.skid_beat[4]$_DFFE_PP_/D``
shift    FF      link_clk  194.0  ``u_link_ctl.pulse_second$_DFF_P_/QN``      ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   263.2  ``u_fab_ctl.pulse_second$_DFF_P_/QN``       ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  6.6    ``u_sched.sweep_item[0]$_DFF_P_/QN``        ``u_sched.flight_exchange[29]$_DFFE_PP_/SI``
shift    FF      fab_occ   6.4    ``fabric_in_beat[4]``                       ``u_intake.skid_beat[4]$_DFFE_PP_/D``
shift    TT      link_clk  246.7  ``u_link_ctl.pulse_second$_DFF_P_/QN``      ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   342.7  ``u_fab_ctl.pulse_second$_DFF_P_/QN``       ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  10.2   ``u_sched.sweep_item[0]$_DFF_P_/QN``        ``u_sched.flight_exchange[29]$_DFFE_PP_/SI``
shift    TT      fab_occ   13.2   ``fabric_in_beat[4]``                       ``u_intake.skid_beat[4]$_DFFE_PP_/D``
capture  SS      link_clk  68.4   ``u_link_ctl.trigger_prev$_DFF_P_/QN``      ``u_link_ctl.pulse_first$_DFF_P_/D``
capture  SS      fab_clk   119.5  ``u_fab_ctl.trigger_prev$_DFF_P_/QN``       ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  SS      link_occ  20.4   ``u_sched.sweep_item[0]$_DFF_P_/QN``        ``u_sched.flight_exchange[29]$_DFFE_PP_/SI``
capture  SS      fab_occ   26.7   ``u_intake.s2_lane_shift[1]$_DFFE_PP_/QN``  ``u_intake.s4_count[5]$_DFFE_PP_/SI``
capture  FF      link_clk  30.6   ``u_link_ctl.trigger_prev$_DFF_P_/QN``      ``u_link_ctl.pulse_first$_DFF_P_/D``
capture  FF      fab_clk   57.2   ``u_fab_ctl.trigger_prev$_DFF_P_/QN``       ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  FF      link_occ  6.6    ``u_sched.sweep_item[0]$_DFF_P_/QN``        ``u_sched.flight_exchange[29]$_DFFE_PP_/SI``
capture  FF      fab_occ   9.3    ``u_config.out_data[93]$_DFFE_PP_/QN``      ``u_config.out_data[125]$_DFFE_PP_/SI``
capture  TT      link_clk  44.4   ``u_link_ctl.trigger_prev$_DFF_P_/QN``      ``u_link_ctl.pulse_first$_DFF_P_/D``
capture  TT      fab_clk   78.2   ``u_fab_ctl.trigger_prev$_DFF_P_/QN``       ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  TT      link_occ  10.2   ``u_sched.sweep_item[0]$_DFF_P_/QN``        ``u_sched.flight_exchange[29]$_DFFE_PP_/SI``
capture  TT      fab_occ   16.5   ``u_intake.s2_lane_shift[1]$_DFFE_PP_/QN``  ``u_intake.s4_count[5]$_DFFE_PP_/SI``
=======  ======  ========  =====  ==========================================  ===============================================

