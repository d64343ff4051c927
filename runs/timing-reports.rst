Timing reports of route-0692-aj
===============================

These figures come from the final database of run route-0692-aj (commit
``e4ba163``), timed by ``make reports`` on the same design files, one session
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
func     SS      43.3       0.0        24.3      0.0
func     FF      173.5      0.0        8.9       0.0
func     TT      132.7      0.0        13.8      0.0
shift    SS      154.7      0.0        24.3      0.0
shift    FF      371.6      0.0        8.9       0.0
shift    TT      292.7      0.0        13.8      0.0
capture  SS      43.3       0.0        24.3      0.0
capture  FF      173.5      0.0        8.9       0.0
capture  TT      132.7      0.0        13.8      0.0
=======  ======  =========  =========  ========  ========

Worst path of each clock
------------------------

Each row gives the worst path that ends on the clock's registers or on
ports timed against it.

Setup:

=======  ======  ========  ======  ======================================================  =======================================================
Mode     Corner  Clock     Slack   Start                                                   End
=======  ======  ========  ======  ======================================================  =======================================================
func     SS      link_occ  43.3    ``u_sched.u_planner.room[0]$_DFFE_PP_/QN``              ``u_sched.u_planner.word[7]$_DFFE_PP_/D``
func     SS      fab_occ   49.9    ``u_intake.s3_before_cut[5]$_DFFE_PP_/QN``              ``u_intake.s4_rotate[2]$_DFFE_PP_/D``
func     FF      link_occ  173.5   ``fc0_tx_ready``                                        ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
func     FF      fab_occ   223.3   ``fabric_out_ready``                                    ``u_config.out_data[34]$_DFFE_PP_/D``
func     TT      link_occ  132.7   ``fc0_tx_ready``                                        ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
func     TT      fab_occ   169.8   ``fabric_out_ready``                                    ``u_config.out_data[34]$_DFFE_PP_/D``
shift    SS      link_clk  154.7   ``u_link_ctl.pulse_second$_DFF_P_/QN``                  ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   220.4   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                    ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  5601.5  ``u_sched.u_table.fetch_pending[148]$_SDFFE_PP0P_/QN``  ``scan_out[30]``
shift    SS      fab_occ   5587.0  ``u_config.local_drops[62]$_DFFE_PP_/QN``               ``scan_out[9]``
shift    FF      link_clk  371.6   ``u_link_ctl.pulse_second$_DFF_P_/QN``                  ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   562.6   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                    ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  5783.4  ``u_sched.u_table.fetch_pending[148]$_SDFFE_PP0P_/QN``  ``scan_out[30]``
shift    FF      fab_occ   5779.6  ``u_config.local_drops[62]$_DFFE_PP_/QN``               ``scan_out[9]``
shift    TT      link_clk  292.7   ``u_link_ctl.pulse_second$_DFF_P_/QN``                  ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   437.5   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                    ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  5718.6  ``u_sched.u_table.fetch_pending[148]$_SDFFE_PP0P_/QN``  ``scan_out[30]``
shift    TT      fab_occ   5714.9  ``u_config.local_drops[62]$_DFFE_PP_/QN``               ``scan_out[9]``
capture  SS      link_clk  155.0   ``u_link_ctl.pulse_second$_DFF_P_/QN``                  ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      fab_clk   229.9   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                    ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      link_occ  43.3    ``u_sched.u_planner.room[0]$_DFFE_PP_/QN``              ``u_sched.u_planner.word[7]$_DFFE_PP_/D``
capture  SS      fab_occ   49.9    ``u_intake.s3_before_cut[5]$_DFFE_PP_/QN``              ``u_intake.s4_rotate[2]$_DFFE_PP_/D``
capture  FF      link_clk  376.2   ``u_link_ctl.pulse_second$_DFF_P_/QN``                  ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      fab_clk   568.0   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                    ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      link_occ  173.5   ``fc0_tx_ready``                                        ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
capture  FF      fab_occ   223.3   ``fabric_out_ready``                                    ``u_config.out_data[34]$_DFFE_PP_/D``
capture  TT      link_clk  296.0   ``u_link_ctl.pulse_second$_DFF_P_/QN``                  ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      fab_clk   444.3   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                    ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      link_occ  132.7   ``fc0_tx_ready``                                        ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
capture  TT      fab_occ   169.8   ``fabric_out_ready``                                    ``u_config.out_data[34]$_DFFE_PP_/D``
=======  ======  ========  ======  ======================================================  =======================================================

Hold:

=======  ======  ========  =====  =====================================================  ===============================================
Mode     Corner  Clock     Slack  Start                                                  End
=======  ======  ========  =====  =====================================================  ===============================================
func     SS      link_occ  24.3   ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``               ``u_sched.entry_exchange[34]$_DFFE_PP_/SI``
func     SS      fab_occ   29.4   ``u_intake.s3_before_cut[0]$_DFFE_PP_/QN``             ``u_intake.s3_position[239]$_DFFE_PP_/SI``
func     FF      link_occ  8.9    ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``               ``u_sched.entry_exchange[34]$_DFFE_PP_/SI``
func     FF      fab_occ   8.9    ``u_config.error_queue[2][15]$_DFFE_PP_/QN``           ``u_config.error_queue[0][22]$_DFFE_PP_/SI``
func     TT      link_occ  13.8   ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``               ``u_sched.entry_exchange[34]$_DFFE_PP_/SI``
func     TT      fab_occ   16.7   ``u_config.error_queue[2][15]$_DFFE_PP_/QN``           ``u_config.error_queue[0][22]$_DFFE_PP_/SI``
shift    SS      link_clk  396.6  ``u_link_ctl.pulse_first$_DFF_P_/QN``                  ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   603.7  ``u_fab_ctl.pulse_second$_DFF_P_/QN``                  ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  24.3   ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``               ``u_sched.entry_exchange[34]$_DFFE_PP_/SI``
shift    SS      fab_occ   29.4   ``u_intake.s3_before_cut[0]$_DFFE_PP_/QN``             ``u_intake.s3_position[239]$_DFFE_PP_/SI``
shift    FF      link_clk  226.4  ``u_link_ctl.pulse_first$_DFF_P_/QN``                  ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   327.0  ``u_fab_ctl.pulse_second$_DFF_P_/QN``                  ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  8.9    ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``               ``u_sched.entry_exchange[34]$_DFFE_PP_/SI``
shift    FF      fab_occ   8.9    ``u_config.error_queue[2][15]$_DFFE_PP_/QN``           ``u_config.error_queue[0][22]$_DFFE_PP_/SI``
shift    TT      link_clk  288.3  ``u_link_ctl.pulse_first$_DFF_P_/QN``                  ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   429.3  ``u_fab_ctl.pulse_second$_DFF_P_/QN``                  ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  13.8   ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``               ``u_sched.entry_exchange[34]$_DFFE_PP_/SI``
shift    TT      fab_occ   16.7   ``u_config.error_queue[2][15]$_DFFE_PP_/QN``           ``u_config.error_queue[0][22]$_DFFE_PP_/SI``
capture  SS      link_clk  143.6  ``u_link_ctl.pulse_first$_DFF_P_/QN``                  ``u_link_ctl.pulse_second$_DFF_P_/D``
capture  SS      fab_clk   276.8  ``u_fab_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/QN``  ``u_fab_ctl.trigger_prev$_DFF_P_/D``
capture  SS      link_occ  24.3   ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``               ``u_sched.entry_exchange[34]$_DFFE_PP_/SI``
capture  SS      fab_occ   29.4   ``u_intake.s3_before_cut[0]$_DFFE_PP_/QN``             ``u_intake.s3_position[239]$_DFFE_PP_/SI``
capture  FF      link_clk  78.0   ``u_link_ctl.pulse_first$_DFF_P_/QN``                  ``u_link_ctl.pulse_second$_DFF_P_/D``
capture  FF      fab_clk   142.2  ``u_fab_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/QN``  ``u_fab_ctl.trigger_prev$_DFF_P_/D``
capture  FF      link_occ  8.9    ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``               ``u_sched.entry_exchange[34]$_DFFE_PP_/SI``
capture  FF      fab_occ   8.9    ``u_config.error_queue[2][15]$_DFFE_PP_/QN``           ``u_config.error_queue[0][22]$_DFFE_PP_/SI``
capture  TT      link_clk  103.3  ``u_link_ctl.pulse_first$_DFF_P_/QN``                  ``u_link_ctl.pulse_second$_DFF_P_/D``
capture  TT      fab_clk   193.7  ``u_fab_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/QN``  ``u_fab_ctl.trigger_prev$_DFF_P_/D``
capture  TT      link_occ  13.8   ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``               ``u_sched.entry_exchange[34]$_DFFE_PP_/SI``
capture  TT      fab_occ   16.7   ``u_config.error_queue[2][15]$_DFFE_PP_/QN``           ``u_config.error_queue[0][22]$_DFFE_PP_/SI``
=======  ======  ========  =====  =====================================================  ===============================================

