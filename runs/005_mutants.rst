005 Mutants and better tests
============================

Run: ``signoff run signoff/chest.toml --only mutants`` before and after the test changes of
commit d3763f7.

Before, 25 of 30 mutants were caught in the draw over all modules (bar 26), and 18 of 20 in
the control draw. The survivors that a test could reach, and the tests added:

.. list-table::
   :header-rows: 1

   * - survivor
     - why the tests missed it
     - new test
   * - restart bit clears the class at once (sequencer)
     - no run wrote the restart bit during a symbol without a lag decision
     - restart run writes it during such a symbol's ingress and reads STATE
   * - Booth digit of the Doppler correlation
     - coarse thresholds hid a small error in the correlation sum
     - Doppler run commits thresholds one LSB apart around each lag's exact ratio
   * - carry bit of the noise-floor threshold product
     - the default threshold 48 has few set bits
     - extreme run with thresholds 0xFF, 0x2D, 0x6D, 0xB7 and taps at the boundary
   * - GAP_LIMIT bit 6 on write
     - no write of that bit was read back
     - register run writes and reads back every register with two patterns

After: 27 of 30 in the draw over all modules and 18 of 20 in the control draw; coverage
99.5% of lines and 98.5% of branches. The remaining survivors, listed as weaknesses:

- The SRAM wrapper's read-data hold path: every unit takes read data in the cycle it
  arrives, so an inverted held value reaches no output.
- The register bridge's capture of ``cfg_addr`` and ``cfg_wdata`` while an access waits:
  the port rules hold those inputs steady while ``cfg_req`` is high, so only a requester
  that breaks the protocol would see it.
- The scan bypass of the core-up flag stuck in scan mode: it removes two cfg_clk edges of
  delay after a core reset, which the core's own faster release hides.
- Control draw: the sequencer's Doppler lag register loading in every cycle of the forward
  pass (its input is constant then), and one lane bit of the profile collection register.

The bench's cases grew from about 6 s to 8.5 s of simulation for all runs.
