Clock tree: SRAM clock pins
===========================

The SRAM clock pins are disconnected from their root-gated branches before the tree is built, so that the builder does not give the 13 macros a tree of their own, and are hung on the register tree of the same branch afterwards. Three ways of hanging them were tried.

On the nearest leaf net, counting leaves behind leaf clock gates, two macros landed on a net that a leaf gate stops whenever its own registers hold. That would have lost macro clock edges, so a leaf must be reached from the root gate through tree buffers alone. On the nearest such leaf, each macro came 20 to 60 ps after the registers that launch into it, because the clock pin (25 fF, ten times a register's) and its wire slowed the leaf. Every SRAM input then needed its 50 ps of hold from buffers: hold repair added 11,076.

On the net that feeds that leaf, the macro came one stage earlier, but its load slowed that net and every leaf under it. The tracker's registers came out latest of the whole link clock (415 ps).

Kept: each macro has a BUFx6f (SLVT) of its own beside its clock pin, driven from the net that feeds its nearest leaf. The macro then sees its clock a little before the registers around it, and no register is slowed.

.. list-table::
   :header-rows: 1

   * - hanging
     - link clock at SS (ps)
     - SRAM input hold at FF before repair
     - hold buffers added
   * - on a leaf
     - 303 to 454
     - -69 ps (wd_in)
     - 11,076
   * - on the leaf's feeding net
     - 276 to 415
     - not measured
     - 6,827
   * - own buffer from the feeding net
     - 278 to 358
     - not measured
     - 6,696
