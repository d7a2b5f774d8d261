Run 001: first synthesis
========================

The whole RTL at full size, with four encoder lanes, was synthesized with
``make synth`` (Yosys, ASAP7 LVT at the SS corner for 900.9 ps, RVT beside it,
no SLVT, flops kept as ``DFFHQNx1`` for the later scan swap).

.. code-block:: text

       62608 2.07E+04 cells
       16808  4.9E+03   DFFHQNx1_ASAP7_75t_L
          12    4.549   DFFASRHQNx1_ASAP7_75t_L
         234   61.411   ICGx1_ASAP7_75t_R
        6452   282.21   INVx1_ASAP7_75t_L
     Chip area for module '\hmc': 20665.968000

Each unit synthesized alone (``make units``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``hmc_intake``
     - 1,998
     - 345
   * - ``hmc_encoder`` (one lane)
     - 2,552
     - 332
   * - ``hmc_packer`` (one lane)
     - 3,870
     - 490
   * - ``hmc_event_buffer`` (one lane, five macros included)
     - 6,122
     - 3,807
   * - ``hmc_stream_builder``
     - 4,547
     - 628
   * - ``hmc_async_fifo`` (one lane)
     - 1,673
     - 291
   * - ``hmc_regs``
     - 2,061
     - 289

The count is 62,608 against the planned 50,000, 25% over and well inside the
ceiling of 100,000 (and the check's 150,000). About 6,400 of the cells are
inverters on the ``QN`` outputs of the flops, which the scan flops (also
``QN`` only) keep. The overrun comes mainly from the event buffers' write
queues and prefetch queues and from the FIFO storage, which the plan's
estimate put lower, not from the encoders and packers. Three lanes would save
about a quarter of the encoder, packer and buffer cells but would halve the
intake rate for full cores and lose four macros, which the specification
requires. ``LANES`` stays 4.
