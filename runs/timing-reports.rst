Timing reports of route-0692-v
==============================

These figures come from the final database of run route-0692-v (commit
``599eaca``), timed by ``make reports`` at commit ``599eaca``, one session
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
func     SS      44.6       0.0        21.0      0.0
func     FF      179.0      0.0        7.5       0.0
func     TT      139.6      0.0        13.4      0.0
shift    SS      118.4      0.0        21.0      0.0
shift    FF      348.8      0.0        7.5       0.0
shift    TT      263.7      0.0        13.4      0.0
capture  SS      44.6       0.0        21.0      0.0
capture  FF      179.0      0.0        7.5       0.0
capture  TT      139.6      0.0        13.4      0.0
=======  ======  =========  =========  ========  ========

Worst path of each clock
------------------------

Each row gives the worst path that ends on the clock's registers or on
ports timed against it.

Setup:

=======  ======  ========  ======  =========================================================  =======================================================
Mode     Corner  Clock     Slack   Start                                                      End
=======  ======  ========  ======  =========================================================  =======================================================
func     SS      link_occ  46.8    ``u_sched.u_planner.room[3]$_DFFE_PP_/QN``                 ``u_sched.u_planner.total[7]$_DFFE_PP_/D``
func     SS      fab_occ   44.6    ``u_intake.gen_engine[2].u_queue.wr_mask[24]$_DFF_P_/QN``  ``u_intake.slot_bytes[28]$_SDFF_PP0_/D``
func     FF      link_occ  179.0   ``fc0_tx_ready``                                           ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
func     FF      fab_occ   233.3   ``fabric_in_valid``                                        ``u_intake.skid_data[508]$_DFFE_PP_/D``
func     TT      link_occ  139.6   ``fc0_tx_ready``                                           ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
func     TT      fab_occ   170.2   ``fabric_in_valid``                                        ``u_intake.skid_data[508]$_DFFE_PP_/D``
shift    SS      link_clk  118.4   ``u_link_ctl.pulse_first$_DFF_P_/QN``                      ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   239.2   ``u_fab_ctl.pulse_second$_DFF_P_/QN``                      ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  5627.2  ``u_sched.u_table.active[78]$_SDFFE_PP0P_/QN``             ``scan_out[30]``
shift    SS      fab_occ   5551.0  ``u_intake.cfg_addr[8]$_DFFE_PP_/QN``                      ``scan_out[8]``
shift    FF      link_clk  348.8   ``u_link_ctl.pulse_first$_DFF_P_/QN``                      ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   574.8   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                       ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  5792.9  ``u_sched.u_table.active[78]$_SDFFE_PP0P_/QN``             ``scan_out[30]``
shift    FF      fab_occ   5773.4  ``u_intake.cfg_addr[8]$_DFFE_PP_/QN``                      ``scan_out[8]``
shift    TT      link_clk  263.7   ``u_link_ctl.pulse_first$_DFF_P_/QN``                      ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   452.2   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                       ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  5735.6  ``u_sched.u_table.active[78]$_SDFFE_PP0P_/QN``             ``scan_out[30]``
shift    TT      fab_occ   5684.1  ``u_intake.cfg_addr[8]$_DFFE_PP_/QN``                      ``scan_out[8]``
capture  SS      link_clk  120.7   ``u_link_ctl.pulse_first$_DFF_P_/QN``                      ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      fab_clk   249.2   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                       ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      link_occ  46.8    ``u_sched.u_planner.room[3]$_DFFE_PP_/QN``                 ``u_sched.u_planner.total[7]$_DFFE_PP_/D``
capture  SS      fab_occ   44.6    ``u_intake.gen_engine[2].u_queue.wr_mask[24]$_DFF_P_/QN``  ``u_intake.slot_bytes[28]$_SDFF_PP0_/D``
capture  FF      link_clk  352.9   ``u_link_ctl.pulse_first$_DFF_P_/QN``                      ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      fab_clk   580.3   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                       ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      link_occ  179.0   ``fc0_tx_ready``                                           ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
capture  FF      fab_occ   233.4   ``fabric_in_valid``                                        ``u_intake.skid_data[508]$_DFFE_PP_/D``
capture  TT      link_clk  268.8   ``u_link_ctl.pulse_first$_DFF_P_/QN``                      ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      fab_clk   459.1   ``u_fab_ctl.pulse_first$_DFF_P_/QN``                       ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      link_occ  139.6   ``fc0_tx_ready``                                           ``gen_engine[2].u_engine.u_gate_e0.gen_lvt.u_cell/ENA``
capture  TT      fab_occ   170.4   ``fabric_in_valid``                                        ``u_intake.skid_data[508]$_DFFE_PP_/D``
=======  ======  ========  ======  =========================================================  =======================================================

Hold:

=======  ======  ========  =====  ===================================================================  ==============================================================
Mode     Corner  Clock     Slack  Start                                                                End
=======  ======  ========  =====  ===================================================================  ==============================================================
func     SS      link_occ  21.0   ``gen_engine[2].u_engine.u_prefetch.take_pointer[1]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_prefetch.tag_kind[5]$_DFFE_PP_/SI``
func     SS      fab_occ   22.8   ``u_intake.s2_entry_offset[3]$_DFFE_PP_/QN``                         ``u_intake.tag_valid[151]$_SDFFE_PP0P_/SI``
func     FF      link_occ  8.2    ``gen_engine[3].u_engine.u_framer.high[22]$_DFF_P_/QN``              ``gen_engine[3].u_engine.header[164]$_DFFE_PP_/SI``
func     FF      fab_occ   7.5    ``u_intake.s5_valid$_SDFFE_PP0P_/QN``                                ``u_intake.s5_slot[2]$_DFFE_PP_/SI``
func     TT      link_occ  14.9   ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``                             ``u_sched.sweep_engine[2]$_DFFE_PP_/SI``
func     TT      fab_occ   13.4   ``u_intake.s2_entry_offset[3]$_DFFE_PP_/QN``                         ``u_intake.tag_valid[151]$_SDFFE_PP0P_/SI``
shift    SS      link_clk  450.7  ``u_link_ctl.pulse_first$_DFF_P_/QN``                                ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   587.7  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                                 ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  21.0   ``gen_engine[2].u_engine.u_prefetch.take_pointer[1]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_prefetch.tag_kind[5]$_DFFE_PP_/SI``
shift    SS      fab_occ   22.8   ``u_intake.s2_entry_offset[3]$_DFFE_PP_/QN``                         ``u_intake.tag_valid[151]$_SDFFE_PP0P_/SI``
shift    FF      link_clk  253.8  ``u_link_ctl.pulse_second$_DFF_P_/QN``                               ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   316.1  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                                 ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  8.2    ``gen_engine[3].u_engine.u_framer.high[22]$_DFF_P_/QN``              ``gen_engine[3].u_engine.header[164]$_DFFE_PP_/SI``
shift    FF      fab_occ   7.5    ``u_intake.s5_valid$_SDFFE_PP0P_/QN``                                ``u_intake.s5_slot[2]$_DFFE_PP_/SI``
shift    TT      link_clk  325.7  ``u_link_ctl.pulse_second$_DFF_P_/QN``                               ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   416.1  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                                 ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  14.9   ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``                             ``u_sched.sweep_engine[2]$_DFFE_PP_/SI``
shift    TT      fab_occ   13.4   ``u_intake.s2_entry_offset[3]$_DFFE_PP_/QN``                         ``u_intake.tag_valid[151]$_SDFFE_PP0P_/SI``
capture  SS      link_clk  185.9  ``u_link_ctl.pulse_first$_DFF_P_/QN``                                ``u_link_ctl.pulse_second$_DFF_P_/D``
capture  SS      fab_clk   298.4  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                                 ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  SS      link_occ  21.0   ``gen_engine[2].u_engine.u_prefetch.take_pointer[1]$_SDFF_PP0_/QN``  ``gen_engine[2].u_engine.u_prefetch.tag_kind[5]$_DFFE_PP_/SI``
capture  SS      fab_occ   22.8   ``u_intake.s2_entry_offset[3]$_DFFE_PP_/QN``                         ``u_intake.tag_valid[151]$_SDFFE_PP0P_/SI``
capture  FF      link_clk  98.4   ``u_link_ctl.trigger_prev$_DFF_P_/QN``                               ``u_link_ctl.pulse_first$_DFF_P_/D``
capture  FF      fab_clk   154.5  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                                 ``u_fab_ctl.pulse_second$_DFF_P_/D``
capture  FF      link_occ  8.2    ``gen_engine[3].u_engine.u_framer.high[22]$_DFF_P_/QN``              ``gen_engine[3].u_engine.header[164]$_DFFE_PP_/SI``
capture  FF      fab_occ   7.5    ``u_intake.s5_valid$_SDFFE_PP0P_/QN``                                ``u_intake.s5_slot[2]$_DFFE_PP_/SI``
capture  TT      link_clk  132.1  ``u_link_ctl.pulse_first$_DFF_P_/QN``                                ``u_link_ctl.pulse_second$_DFF_P_/D``
capture  TT      fab_clk   210.6  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                                 ``u_fab_ctl.pulse_second$_DFF_P_/D``
capture  TT      link_occ  14.9   ``u_sched.sweep_engine[1]$_DFFE_PP_/QN``                             ``u_sched.sweep_engine[2]$_DFFE_PP_/SI``
capture  TT      fab_occ   13.4   ``u_intake.s2_entry_offset[3]$_DFFE_PP_/QN``                         ``u_intake.tag_valid[151]$_SDFFE_PP0P_/SI``
=======  ======  ========  =====  ===================================================================  ==============================================================

