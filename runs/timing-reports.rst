Timing reports of route-0692-ak
===============================

These figures come from the final database of run route-0692-ak (commit
``63d8636``), timed by ``make reports`` at commit ``de91736``, one session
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
func     SS      45.9       0.0        21.0      0.0
func     FF      168.5      0.0        7.9       0.0
func     TT      127.1      0.0        11.9      0.0
shift    SS      143.9      0.0        21.0      0.0
shift    FF      376.9      0.0        7.9       0.0
shift    TT      296.4      0.0        11.9      0.0
capture  SS      45.9       0.0        21.0      0.0
capture  FF      168.5      0.0        7.9       0.0
capture  TT      127.1      0.0        11.9      0.0
=======  ======  =========  =========  ========  ========

Worst path of each clock
------------------------

Each row gives the worst path that ends on the clock's registers or on
ports timed against it.

Setup:

=======  ======  ========  ======  ==================================================  =======================================================
Mode     Corner  Clock     Slack   Start                                               End
=======  ======  ========  ======  ==================================================  =======================================================
func     SS      link_occ  45.9    ``u_sched.retire_exchange[6]$_DFFE_PP_/QN``         ``u_sched.u_ctx2.u_macro/we_in``
func     SS      fab_occ   52.1    ``fabric_in_valid``                                 ``u_intake.skid_data[239]$_DFFE_PP_/D``
func     FF      link_occ  168.5   ``fc3_tx_ready``                                    ``gen_engine[2].u_engine.u_gate_e1.gen_lvt.u_cell/ENA``
func     FF      fab_occ   212.6   ``fabric_out_ready``                                ``u_config.out_data[102]$_DFFE_PP_/D``
func     TT      link_occ  127.1   ``fc3_tx_ready``                                    ``gen_engine[2].u_engine.u_gate_e1.gen_lvt.u_cell/ENA``
func     TT      fab_occ   159.0   ``fabric_out_ready``                                ``u_config.out_data[25]$_DFFE_PP_/D``
shift    SS      link_clk  165.2   ``u_link_ctl.pulse_first$_DFF_P_/QN``               ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   290.8   ``u_fab_ctl.pulse_second$_DFF_P_/QN``               ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  5633.7  ``u_sched.u_table.port[86]$_DFFE_PP_/QN``           ``scan_out[31]``
shift    SS      fab_occ   5622.2  ``u_config.u_ack_fifo.storage[0][3]$_DFFE_PP_/QN``  ``scan_out[9]``
shift    FF      link_clk  377.0   ``u_link_ctl.pulse_first$_DFF_P_/QN``               ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   594.4   ``u_fab_ctl.pulse_second$_DFF_P_/QN``               ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  5794.2  ``u_sched.u_table.active[73]$_SDFFE_PP0P_/QN``      ``scan_out[30]``
shift    FF      fab_occ   5784.4  ``u_config.u_ack_fifo.storage[0][3]$_DFFE_PP_/QN``  ``scan_out[9]``
shift    TT      link_clk  301.6   ``u_link_ctl.pulse_second$_DFF_P_/QN``              ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   485.8   ``u_fab_ctl.pulse_second$_DFF_P_/QN``               ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  5737.5  ``u_sched.u_table.active[73]$_SDFFE_PP0P_/QN``      ``scan_out[30]``
shift    TT      fab_occ   5728.3  ``u_config.u_ack_fifo.storage[0][3]$_DFFE_PP_/QN``  ``scan_out[9]``
capture  SS      link_clk  165.3   ``u_link_ctl.pulse_first$_DFF_P_/QN``               ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      fab_clk   291.1   ``u_fab_ctl.pulse_second$_DFF_P_/QN``               ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  SS      link_occ  45.9    ``u_sched.retire_exchange[6]$_DFFE_PP_/QN``         ``u_sched.u_ctx2.u_macro/we_in``
capture  SS      fab_occ   52.1    ``fabric_in_valid``                                 ``u_intake.skid_data[239]$_DFFE_PP_/D``
capture  FF      link_clk  379.7   ``u_link_ctl.pulse_first$_DFF_P_/QN``               ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      fab_clk   600.6   ``u_fab_ctl.pulse_second$_DFF_P_/QN``               ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  FF      link_occ  168.5   ``fc3_tx_ready``                                    ``gen_engine[2].u_engine.u_gate_e1.gen_lvt.u_cell/ENA``
capture  FF      fab_occ   212.6   ``fabric_out_ready``                                ``u_config.out_data[102]$_DFFE_PP_/D``
capture  TT      link_clk  302.8   ``u_link_ctl.pulse_first$_DFF_P_/QN``               ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      fab_clk   489.5   ``u_fab_ctl.pulse_second$_DFF_P_/QN``               ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
capture  TT      link_occ  127.1   ``fc3_tx_ready``                                    ``gen_engine[2].u_engine.u_gate_e1.gen_lvt.u_cell/ENA``
capture  TT      fab_occ   159.0   ``fabric_out_ready``                                ``u_config.out_data[25]$_DFFE_PP_/D``
=======  ======  ========  ======  ==================================================  =======================================================

Hold:

=======  ======  ========  =====  ====================================================  ========================================================
Mode     Corner  Clock     Slack  Start                                                 End
=======  ======  ========  =====  ====================================================  ========================================================
func     SS      link_occ  21.0   ``u_sched.u_sweeper.u_picker.index[4]$_DFFE_PP_/QN``  ``u_sched.u_table.final_sent[188]$_SDFFE_PP0P_/SI``
func     SS      fab_occ   22.8   ``u_intake.s2_entry_offset[6]$_DFFE_PP_/QN``          ``u_intake.gen_engine[0].u_queue.older[2]$_DFFE_PP_/SI``
func     FF      link_occ  7.9    ``u_sched.u_sweeper.u_picker.index[4]$_DFFE_PP_/QN``  ``u_sched.u_table.final_sent[188]$_SDFFE_PP0P_/SI``
func     FF      fab_occ   8.1    ``u_intake.s2_entry_offset[6]$_DFFE_PP_/QN``          ``u_intake.gen_engine[0].u_queue.older[2]$_DFFE_PP_/SI``
func     TT      link_occ  11.9   ``u_sched.u_sweeper.u_picker.index[4]$_DFFE_PP_/QN``  ``u_sched.u_table.final_sent[188]$_SDFFE_PP0P_/SI``
func     TT      fab_occ   13.2   ``u_intake.s2_entry_offset[6]$_DFFE_PP_/QN``          ``u_intake.gen_engine[0].u_queue.older[2]$_DFFE_PP_/SI``
shift    SS      link_clk  411.5  ``u_link_ctl.pulse_second$_DFF_P_/QN``                ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      fab_clk   534.2  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                  ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    SS      link_occ  21.0   ``u_sched.u_sweeper.u_picker.index[4]$_DFFE_PP_/QN``  ``u_sched.u_table.final_sent[188]$_SDFFE_PP0P_/SI``
shift    SS      fab_occ   22.8   ``u_intake.s2_entry_offset[6]$_DFFE_PP_/QN``          ``u_intake.gen_engine[0].u_queue.older[2]$_DFFE_PP_/SI``
shift    FF      link_clk  233.9  ``u_link_ctl.pulse_second$_DFF_P_/QN``                ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      fab_clk   288.4  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                  ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    FF      link_occ  7.9    ``u_sched.u_sweeper.u_picker.index[4]$_DFFE_PP_/QN``  ``u_sched.u_table.final_sent[188]$_SDFFE_PP0P_/SI``
shift    FF      fab_occ   8.1    ``u_intake.s2_entry_offset[6]$_DFFE_PP_/QN``          ``u_intake.gen_engine[0].u_queue.older[2]$_DFFE_PP_/SI``
shift    TT      link_clk  298.1  ``u_link_ctl.pulse_second$_DFF_P_/QN``                ``u_link_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      fab_clk   377.4  ``u_fab_ctl.pulse_first$_DFF_P_/QN``                  ``u_fab_ctl.u_pulse_gate.gen_slvt.u_cell/ENA``
shift    TT      link_occ  11.9   ``u_sched.u_sweeper.u_picker.index[4]$_DFFE_PP_/QN``  ``u_sched.u_table.final_sent[188]$_SDFFE_PP0P_/SI``
shift    TT      fab_occ   13.2   ``u_intake.s2_entry_offset[6]$_DFFE_PP_/QN``          ``u_intake.gen_engine[0].u_queue.older[2]$_DFFE_PP_/SI``
capture  SS      link_clk  131.1  ``u_link_ctl.pulse_first$_DFF_P_/QN``                 ``u_link_ctl.pulse_second$_DFF_P_/D``
capture  SS      fab_clk   224.3  ``u_fab_ctl.trigger_prev$_DFF_P_/QN``                 ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  SS      link_occ  21.0   ``u_sched.u_sweeper.u_picker.index[4]$_DFFE_PP_/QN``  ``u_sched.u_table.final_sent[188]$_SDFFE_PP0P_/SI``
capture  SS      fab_occ   22.8   ``u_intake.s2_entry_offset[6]$_DFFE_PP_/QN``          ``u_intake.gen_engine[0].u_queue.older[2]$_DFFE_PP_/SI``
capture  FF      link_clk  74.3   ``u_link_ctl.pulse_first$_DFF_P_/QN``                 ``u_link_ctl.pulse_second$_DFF_P_/D``
capture  FF      fab_clk   115.9  ``u_fab_ctl.trigger_prev$_DFF_P_/QN``                 ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  FF      link_occ  7.9    ``u_sched.u_sweeper.u_picker.index[4]$_DFFE_PP_/QN``  ``u_sched.u_table.final_sent[188]$_SDFFE_PP0P_/SI``
capture  FF      fab_occ   8.1    ``u_intake.s2_entry_offset[6]$_DFFE_PP_/QN``          ``u_intake.gen_engine[0].u_queue.older[2]$_DFFE_PP_/SI``
capture  TT      link_clk  95.2   ``u_link_ctl.pulse_first$_DFF_P_/QN``                 ``u_link_ctl.pulse_second$_DFF_P_/D``
capture  TT      fab_clk   157.2  ``u_fab_ctl.trigger_prev$_DFF_P_/QN``                 ``u_fab_ctl.pulse_first$_DFF_P_/D``
capture  TT      link_occ  11.9   ``u_sched.u_sweeper.u_picker.index[4]$_DFFE_PP_/QN``  ``u_sched.u_table.final_sent[188]$_SDFFE_PP0P_/SI``
capture  TT      fab_occ   13.2   ``u_intake.s2_entry_offset[6]$_DFFE_PP_/QN``          ``u_intake.gen_engine[0].u_queue.older[2]$_DFFE_PP_/SI``
=======  ======  ========  =====  ====================================================  ========================================================

