018 Noise-floor recursion: every path into the level and keep registers
=======================================================================

The noise floor of the denoiser (``u_denoise.u_noise_floor``) holds its level in 28 registers
``floor_q[27:0]`` and updates it as N <= N + x - (N >> s) in one cycle. The shift select ``s``
comes from ``u_denoise.s_q``, a register of the denoiser outside the unit, and the keep decision
is the register ``keep``. ``make report-noise-floor`` times these paths for setup at SS in one
OpenROAD session, on the routed DEF with the check's own extraction and the functional
constraints.

The script and this record are those of commit 24b209a. A clean clone of commit bce85f3
repeated both releases' figures below through ``make signoff-release`` and ``make
signoff-eco``, which run the report among the own checks. Release 1.0 is the layout ``build/chest`` at stage ``7_eco``, release
1.1 the layout ``build/eco`` at stage ``8_function_eco``, both from the working build as it
stood for this record.

What the old report missed
--------------------------

The old report timed only paths whose start and end were both registers of the unit (181 on
release 1.0, 184 on release 1.1). It named the level registers' self-loop, ``floor_q[24]`` to
``floor_q[26]`` at +88.4 ps, as the worst path of the recursion on release 1.0. Paths from
registers outside the unit were never timed, and ``s_q`` is such a register: its paths into the
level registers have less slack than the loop. Run record 010 (Worst paths and cells by unit on
the signed-off layout, section Tables) had already listed ``s_q[1]`` to ``floor_q[27]`` at
+74.6 ps on sign-off's parasitics. The reset synchronizer, the sequencer's start and, on release
1.1, ``u_denoise.keep_all_q`` into ``keep`` were missed in the same way. The old skew figure
covered the unit's registers, not the registers that launch into it.

The corrected report
--------------------

The ends are the 28 level registers, found by name with every bit from 0 to 27 exactly once,
and the one ``keep`` register. The starts are whatever the timer's fanin reaches from every
data input of the ends (``get_fanin -startpoints_only``): register clock pins, ports and any
other start point. The fanin also stops at an end's own scan enable, since ``scan_en`` is held
at 0 by case analysis. These pins are counted apart and must have no timed path. The script
gives the worst setup path of four groups and writes each in full (``full_clock_expanded``)
into ``noise_floor_path.rpt``:

- every path into the level registers,
- the level loop, from a level register to a level register,
- every path into the level registers from any other start,
- every path into ``keep``.

The worst of the loop and the other starts must equal the worst into the level registers,
otherwise a start was missed and the check fails. The clock spread is taken over the late
arrival at every register clock pin that launches or captures one of these paths, and again
over the 28 level registers alone.

The check fails when a level or keep register is missing or doubled, a group has no timed
path, a slack or clock arrival is not a number, a start held by case analysis has a timed
path, or any group has negative slack. The PASS line and the line prefixes are unchanged, so
the make rule was not touched.

Runs
----

.. code-block:: text

   make report-noise-floor CHECK_DIR=build/chest/checks_recursion
   make report-noise-floor BUILD=build/eco FINAL=8_function_eco CHECK_DIR=build/eco/checks_recursion

Both passed. ``make -n`` showed beforehand that neither would start a layout stage or
synthesis, and the only step besides the report was the check's own extraction into
``checks_recursion``. A run takes one to two minutes on four threads.

Release 1.1 printed::

   noise floor SS, starts into the level registers: register clock pins 61, ports and other pins 0, end pins held constant 28
   noise floor SS, starts into keep: register clock pins 87, ports and other pins 0, end pins held constant 1
   noise floor SS, into the level registers: worst setup slack 76.9 ps, u_denoise.s_q[1]$_DFFE_PP_/QN to u_denoise.u_noise_floor.floor_q[26]$_SDFFE_PP0P_/D
   noise floor SS, level loop: worst setup slack 88.4 ps, u_denoise.u_noise_floor.floor_q[24]$_SDFFE_PP0P_/QN to u_denoise.u_noise_floor.floor_q[26]$_SDFFE_PP0P_/D
   noise floor SS, into the level registers from other starts: worst setup slack 76.9 ps, u_denoise.s_q[1]$_DFFE_PP_/QN to u_denoise.u_noise_floor.floor_q[26]$_SDFFE_PP0P_/D
   noise floor SS, into keep: worst setup slack 80.3 ps, u_denoise.u_noise_floor.product_x[5]$_DFF_P_/QN to u_denoise.u_noise_floor.keep$_SDFF_PP0_/D
   noise floor SS, launch and capture registers: 148 clock pins, late arrival 261.6 to 273.9 ps, skew 12.2 ps
   noise floor SS, level registers: 28 clock pins, late arrival 268.6 to 273.9 ps, skew 5.2 ps
   noise_floor_path SS: PASS

Results
-------

The old columns are the old report's lines in ``build/chest/checks`` and ``build/eco/checks``,
which agree with record 017's table (loop +88.4 ps, keep decision +80.3 ps). Register names are given without the
synthesis suffix. ``s_q`` is ``u_denoise.s_q``, the others sit in ``u_denoise.u_noise_floor``.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release 1.0, old
     - release 1.0, corrected
     - release 1.1, old
     - release 1.1, corrected
   * - worst into the level registers
     - not timed from outside the unit
     - +77.9 ps, ``s_q[1]`` to ``floor_q[26]``
     - not timed from outside the unit
     - +76.9 ps, ``s_q[1]`` to ``floor_q[26]``
   * - level loop
     - +88.4 ps, ``floor_q[24]`` to ``floor_q[26]``
     - +88.4 ps, ``floor_q[24]`` to ``floor_q[26]``
     - +88.4 ps, ``floor_q[24]`` to ``floor_q[26]``
     - +88.4 ps, ``floor_q[24]`` to ``floor_q[26]``
   * - worst into the level registers from other starts
     - not timed
     - +77.9 ps, ``s_q[1]`` to ``floor_q[26]``
     - not timed
     - +76.9 ps, ``s_q[1]`` to ``floor_q[26]``
   * - worst into ``keep``
     - not printed (starts in the unit only)
     - +189.4 ps, ``product_x[2]`` to ``keep``
     - +80.3 ps, ``product_x[5]`` to ``keep`` (starts in the unit only)
     - +80.3 ps, ``product_x[5]`` to ``keep``
   * - common-clock credit of the worst paths: other starts / loop / keep
     -
     - 19.5 / 37.3 / 24.5 ps
     -
     - 19.6 / 37.4 / 24.6 ps
   * - clock spread, launch and capture registers
     - 181 unit registers, 267.0 to 273.0 ps, skew 6.0 ps
     - 147 pins, 260.8 to 273.0 ps, skew 12.2 ps
     - 184 unit registers, 267.8 to 273.9 ps, skew 6.0 ps
     - 148 pins, 261.6 to 273.9 ps, skew 12.2 ps
   * - clock spread, 28 level registers
     - 267.8 to 273.0 ps, skew 5.3 ps
     - 267.8 to 273.0 ps, skew 5.3 ps
     - 268.6 to 273.9 ps, skew 5.2 ps
     - 268.6 to 273.9 ps, skew 5.2 ps

The recursion's worst path is therefore the shift select into the level registers, 10.5 ps
(release 1.0) and 11.5 ps (release 1.1) below the loop. The loop gets the largest common-clock
credit because both ends sit on the same leaf of the denoiser's gated tree. ``s_q`` is clocked
through a second clock gate, ``clockgate$_599``, below the denoiser's ``u_clock_gate``, so its
path shares less of the tree::

   Startpoint: u_denoise.s_q[1]$_DFFE_PP_
   ...
    16.5   42.1   43.5  157.7 ^ u_denoise.u_clock_gate.u_icg/GCLK (ICGx5_ASAP7_75t_SL)
     1.2   11.8   19.0  242.3 ^ clockgate$_599/GCLK (ICGx2_ASAP7_75t_L)
           18.4    0.6  271.3 ^ u_denoise.s_q[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
   ...
                 -21.0  923.4   clock uncertainty
                  19.5  943.0   clock reconvergence pessimism
                 -27.4  915.5   library setup time
                         77.9   slack (MET)

On release 1.0 the starts into the level registers are the 28 level registers, ``s_q[1:0]``,
``x_q[20:0]``, ``x_valid_q``, the core reset synchronizer's ``stages[1]``,
``u_seq.dn_start`` and ``u_denoise.busy``, and ``u_denoise.base_q[30]`` with five
``compare_x`` bits, whose paths end at the scan inputs. The netlist holds only ``s_q[1:0]``,
since the recursion reads ``s[1:0]``. Release 1.1 adds ``u_denoise.keep_all_q`` to the starts
into ``keep`` and nothing to the level registers. With the same inputs read once in an
interactive session on release 1.0, the worst path from each other start was ``x_q[0]``
+160.8 ps, the reset synchronizer +219.0 ps, ``u_seq.dn_start`` +322.8 ps,
``u_denoise.busy`` +343.5 ps, ``x_valid_q`` +377.2 ps, and ``compare_x`` and ``base_q[30]``
into the scan inputs +568.9 ps and +583.9 ps. The keep decision has 109.1 ps less in release
1.1, whose ECO changed that register's logic (record 017, section The change and its cones),
and still +80.3 ps.

The spread over launch and capture registers doubles because of one pin. In the same session
on release 1.0, ``s_q[0]`` arrived at 260.8 ps and every other of the 147 pins between 267.2
and 273.0 ps. The figure is a late arrival spread, not the skew of any one path; each path's
own clock difference and credit are in the report file.

A bad input
-----------

A copy of the functional constraints in ``/tmp`` with the core_clk period cut from 709 to
600 ps (not committed), run on release 1.0's layout and extraction::

   FAIL noise floor SS: into the level registers: slack -31.1 ps
   FAIL noise floor SS: level loop: slack -20.6 ps
   FAIL noise floor SS: into the level registers from other starts: slack -31.1 ps
   FAIL report-noise-floor (exit 1, see /tmp/nf/bad_period/noise_floor.log)

The ``keep`` group kept +80.4 ps and passed. A second copy with a setup false path to the
level registers gave ``FAIL noise floor SS: no timed path into the level registers`` and the
make target failed the same way.

Failed or unchecked
-------------------

- Setup only, at SS only. Hold into these registers is not in this report.
- The report reads the check's own extraction with one RC set. On it ``s_q[1]`` to
  ``floor_q[27]`` has +79.2 ps (interactive session), against +74.6 ps on sign-off's
  parasitics in record 010; the difference was not looked into.
- The clock-gate enable checks on these registers' clock paths end at the gates, so they are
  not in the report. Read once in the interactive session on release 1.0:
  ``u_denoise.u_clock_gate.u_icg`` +172.0 ps from the reset synchronizer, ``clockgate$_599``
  +430.5 ps from ``u_seq.dn_start``.
- Starts whose only path passes a pin held by case analysis are not listed, since the
  functional constraints time none of them. The shift constraints were not run.
- The figures named as from the interactive session were not made by the make target.
