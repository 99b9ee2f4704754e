Port buffers and the clock pins
===============================

Sign-off's electrical check wants a buffer between every switching port and the logic behind it. After the first complete layout 541 ports had none, because setup repair had removed or rebuilt the cells that synthesis put there:

.. code-block:: text

   fail port_buffers: 541 ports meet logic with no buffer or pad between: agt0_d2h_dat_valid, agt0_d2h_req_valid, ...

The clock tree stage now puts a BUFx4 (RVT, the boundary driver's own cell) on every port net that reaches more than one cell or a cell other than a buffer, and marks it and any single buffer already there as untouchable. F2 put one on the clock pins too. The buffer on ``clk_link`` is weak, so the wire from the pin to the root grew slow, and every register of the link and divided clocks moved about 45 ps later, the link clock to 402 ps and the divided clocks to 430 ps. 80 ports still failed, because repair had rebuilt the single inverters left on them into logic (``remap18554``).

F3 leaves the clock sources of the constraints to the tree builder, which drives each from a clock buffer of its own, and protects existing single buffers as well.

.. list-table::
   :header-rows: 1

   * - run
     - ports without a buffer (sign-off)
     - link clock at SS (ps)
     - divided clocks, latest (ps)
   * - F1
     - 541
     - 270 to 351
     - 375
   * - F2
     - 80
     - 315 to 402
     - 432
   * - F3
     - see ``runs.rst``
     - 271 to 355
     - 384
