002 First bench runs on the integrated RTL
==========================================

Run: ``make sim`` (eleven runs and one from a random start) on the first integrated RTL.

All runs matched every estimate of their first RS symbol and failed from the first estimate
of the second. The top level's bank assertion fired in every run:

.. code-block:: text

   FAIL workload (exit 1): [16616000] %Error: chest.sv:474: Assertion failed in
   chest_tb.dut.gen_xf_check[0]: two units request transform bank 0

Diagnosis: the denoiser and the Doppler unit ran their ``done`` flop on their own gated
clock, whose enable was ``busy || start || rst``. ``busy`` fell in the cycle that raised
``done``, so the gate closed and ``done`` stayed high. For the next RS symbol the sequencer
saw the stale ``done`` as soon as it entered its denoise state, and started the forward
transform over a running denoise pass.

Fix: both gates also stay open while ``done`` is high.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - runs passing
     - 0 of 12
     - 12 of 12 (Verilator and the four-state simulator)
   * - ``rs_latency_cycles`` (workload)
     - not reached
     - 12,358 (bound 17,000)
   * - ``est_bubble_cycles``
     - 0
     - 0
