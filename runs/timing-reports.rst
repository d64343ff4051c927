Timing reports of route-0692-ai
===============================

These figures come from the final database of run route-0692-ai (commit
``8c78178``), timed by ``make reports`` at commit ``8c78178``, one session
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
func     SS      45.3       0.0        22.6      0.0
func     FF      183.0      0.0        7.4       0.0
func     TT      141.6      0.0        12.9      0.0
shift    SS      150.9      0.0        22.6      0.0
shift    FF      406.1      0.0        7.4       0.0
shift    TT      316.0      0.0        12.9      0.0
capture  SS      45.3       0.0        22.6      0.0
capture  FF      183.0      0.0        7.4       0.0
capture  TT      141.6      0.0        12.9      0.0
=======  ======  =========  =========  ========  ========

Worst path of each clock
------------------------

Each row gives the worst path that ends on the clock's registers or on
ports timed against it.

Setup:

=======  ======  ========  ======  ===========================================  =======================================================
Mode     Corner  Clock     Slack   Start                                        End
=======  ======  ========  ======  ===========================================  =======================================================
func     SS      link_occ  45.3    ``u_sched.retire_exchange[0]$_DFFE_PP_/QN``  ``u_sched.u_table.final_kind[319]$_DFFE_PP_/D``
func     SS      fab_occ   48.4    ``fabric_in_valid``                          ``u_intake.skid_data[289]$_DFFE_PP_/D``
func     FF      link_occ  183.0   ``fc0_tx_ready``                             ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
func     FF      fab_occ   230.8   ``fabric_out_ready``                         ``u_config.out_data[84]$_DFFE_PP_/D``
func     TT      link_occ  141.6   ``fc0_tx_ready``                             ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
func     TT      fab_occ   176.9   ``fabric_in_valid``                          ``u_intake.skid_data[289]$_DFFE_PP_/D``
shift    SS      link_clk  270.1   ``u_link_ctl.pulse_first$_DFF_P_/QN``        ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   434.4   ``u_fab_ctl.pulse_first$_DFF_P_/QN``         ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  5578.7  ``u_sched.u_table.port[439]$_DFFE_PP_/QN``   ``scan_out[31]``
shift    SS      fab_occ   5638.1  ``u_config.out_data[72]$_DFFE_PP_/QN``       ``scan_out[9]``
shift    FF      link_clk  438.2   ``u_link_ctl.pulse_first$_DFF_P_/QN``        ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   669.6   ``u_fab_ctl.pulse_first$_DFF_P_/QN``         ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  5770.6  ``u_sched.u_table.port[439]$_DFFE_PP_/QN``   ``scan_out[31]``
shift    FF      fab_occ   5796.4  ``u_config.out_data[72]$_DFFE_PP_/QN``       ``scan_out[9]``
shift    TT      link_clk  377.3   ``u_link_ctl.pulse_first$_DFF_P_/QN``        ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   584.6   ``u_fab_ctl.pulse_first$_DFF_P_/QN``         ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  5699.5  ``u_sched.u_table.port[439]$_DFFE_PP_/QN``   ``scan_out[31]``
shift    TT      fab_occ   5740.5  ``u_config.out_data[72]$_DFFE_PP_/QN``       ``scan_out[9]``
capture  SS      link_clk  270.4   ``u_link_ctl.pulse_first$_DFF_P_/QN``        ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      fab_clk   437.7   ``u_fab_ctl.pulse_first$_DFF_P_/QN``         ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      link_occ  45.3    ``u_sched.retire_exchange[0]$_DFFE_PP_/QN``  ``u_sched.u_table.final_kind[319]$_DFFE_PP_/D``
capture  SS      fab_occ   48.4    ``fabric_in_valid``                          ``u_intake.skid_data[289]$_DFFE_PP_/D``
capture  FF      link_clk  439.8   ``u_link_ctl.pulse_first$_DFF_P_/QN``        ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      fab_clk   669.7   ``u_fab_ctl.pulse_first$_DFF_P_/QN``         ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      link_occ  183.0   ``fc0_tx_ready``                             ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
capture  FF      fab_occ   230.8   ``fabric_out_ready``                         ``u_config.out_data[84]$_DFFE_PP_/D``
capture  TT      link_clk  379.9   ``u_link_ctl.pulse_first$_DFF_P_/QN``        ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      fab_clk   586.9   ``u_fab_ctl.pulse_first$_DFF_P_/QN``         ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      link_occ  141.6   ``fc0_tx_ready``                             ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
capture  TT      fab_occ   176.9   ``fabric_in_valid``                          ``u_intake.skid_data[289]$_DFFE_PP_/D``
=======  ======  ========  ======  ===========================================  =======================================================

Hold:

=======  ======  ========  =====  =============================================================  =========================================================
Mode     Corner  Clock     Slack  Start                                                          End
=======  ======  ========  =====  =============================================================  =========================================================
func     SS      link_occ  24.9   ``u_sched.u_planner.sector_4k$_DFFE_PP_/QN``                   ``u_sched.u_planner.last_sector$_DFFE_PP_/SI``
func     SS      fab_occ   22.6   ``u_intake.gen_engine[1].u_queue.entry_addr[9]$_DFFE_PP_/QN``  ``u_intake.gen_engine[1].u_queue.older[13]$_DFFE_PP_/SI``
func     FF      link_occ  8.2    ``u_sched.entry_port[7]$_DFFE_PP_/QN``                         ``u_sched.entry_port[4]$_DFFE_PP_/SI``
func     FF      fab_occ   7.4    ``u_intake.s2_entry_offset[0]$_DFFE_PP_/QN``                   ``u_intake.s2_lane_shift[2]$_DFFE_PP_/SI``
func     TT      link_occ  14.3   ``u_sched.entry_port[7]$_DFFE_PP_/QN``                         ``u_sched.entry_port[4]$_DFFE_PP_/SI``
func     TT      fab_occ   12.9   ``u_intake.gen_engine[1].u_queue.entry_addr[9]$_DFFE_PP_/QN``  ``u_intake.gen_engine[1].u_queue.older[13]$_DFFE_PP_/SI``
shift    SS      link_clk  305.7  ``u_link_ctl.pulse_second$_DFF_P_/QN``                         ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   407.7  ``u_fab_ctl.pulse_second$_DFF_P_/QN``                          ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  24.9   ``u_sched.u_planner.sector_4k$_DFFE_PP_/QN``                   ``u_sched.u_planner.last_sector$_DFFE_PP_/SI``
shift    SS      fab_occ   22.6   ``u_intake.gen_engine[1].u_queue.entry_addr[9]$_DFFE_PP_/QN``  ``u_intake.gen_engine[1].u_queue.older[13]$_DFFE_PP_/SI``
shift    FF      link_clk  175.5  ``u_link_ctl.pulse_second$_DFF_P_/QN``                         ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   230.2  ``u_fab_ctl.pulse_second$_DFF_P_/QN``                          ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  8.2    ``u_sched.entry_port[7]$_DFFE_PP_/QN``                         ``u_sched.entry_port[4]$_DFFE_PP_/SI``
shift    FF      fab_occ   7.4    ``u_intake.s2_entry_offset[0]$_DFFE_PP_/QN``                   ``u_intake.s2_lane_shift[2]$_DFFE_PP_/SI``
shift    TT      link_clk  221.6  ``u_link_ctl.pulse_second$_DFF_P_/QN``                         ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   294.9  ``u_fab_ctl.pulse_second$_DFF_P_/QN``                          ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  14.3   ``u_sched.entry_port[7]$_DFFE_PP_/QN``                         ``u_sched.entry_port[4]$_DFFE_PP_/SI``
shift    TT      fab_occ   12.9   ``u_intake.gen_engine[1].u_queue.entry_addr[9]$_DFFE_PP_/QN``  ``u_intake.gen_engine[1].u_queue.older[13]$_DFFE_PP_/SI``
capture  SS      link_clk  61.0   ``u_link_ctl.trigger_prev$_DFF_P_/QN``                         ``u_link_ctl.pulse_first$_DFF_P_/D``
capture  SS      fab_clk   163.4  ``u_fab_ctl.trigger_prev$_DFF_P_/QN``                          ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  SS      link_occ  24.9   ``u_sched.u_planner.sector_4k$_DFFE_PP_/QN``                   ``u_sched.u_planner.last_sector$_DFFE_PP_/SI``
capture  SS      fab_occ   22.6   ``u_intake.gen_engine[1].u_queue.entry_addr[9]$_DFFE_PP_/QN``  ``u_intake.gen_engine[1].u_queue.older[13]$_DFFE_PP_/SI``
capture  FF      link_clk  25.9   ``u_link_ctl.trigger_prev$_DFF_P_/QN``                         ``u_link_ctl.pulse_first$_DFF_P_/D``
capture  FF      fab_clk   83.3   ``u_fab_ctl.u_trigger_sync.sync_stage[0]$_DFF_P_/QN``          ``u_fab_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/D``
capture  FF      link_occ  8.2    ``u_sched.entry_port[7]$_DFFE_PP_/QN``                         ``u_sched.entry_port[4]$_DFFE_PP_/SI``
capture  FF      fab_occ   7.4    ``u_intake.s2_entry_offset[0]$_DFFE_PP_/QN``                   ``u_intake.s2_lane_shift[2]$_DFFE_PP_/SI``
capture  TT      link_clk  40.7   ``u_link_ctl.trigger_prev$_DFF_P_/QN``                         ``u_link_ctl.pulse_first$_DFF_P_/D``
capture  TT      fab_clk   115.0  ``u_fab_ctl.u_trigger_sync.sync_stage[0]$_DFF_P_/QN``          ``u_fab_ctl.u_trigger_sync.sync_stage[1]$_DFF_P_/D``
capture  TT      link_occ  14.3   ``u_sched.entry_port[7]$_DFFE_PP_/QN``                         ``u_sched.entry_port[4]$_DFFE_PP_/SI``
capture  TT      fab_occ   12.9   ``u_intake.gen_engine[1].u_queue.entry_addr[9]$_DFFE_PP_/QN``  ``u_intake.gen_engine[1].u_queue.older[13]$_DFFE_PP_/SI``
=======  ======  ========  =====  =============================================================  =========================================================

