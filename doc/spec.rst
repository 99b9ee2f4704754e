Pukeko-DCOH specification
=========================

Pukeko-DCOH is the device side of one x16 CXL 3 port on an inference accelerator. Four caches share the port: two compute-cluster caches (agents 0 and 1), a DMA cache (agent 2) and a command-processor cache (agent 3). Each appears to the host under its own cache ID. The block splits host-to-device (H2D) traffic into per-agent queues, merges device-to-host (D2H) traffic from the agents with one arbiter per channel, and tracks every outstanding agent request. It is one flat level in ASAP7 with 13 SRAM macros. There is one instance per port, and the die has two ports.

What you see at the pins and registers is specified in :doc:`interface`. This page gives the organisation behind it, the sizes and the margins. The units are described in :doc:`h2d`, :doc:`d2h` and :doc:`clocks`, the layout in :doc:`physical` and :doc:`scan`, and the verification in :doc:`model` and :doc:`verification`.

.. toctree::
   :maxdepth: 1

   interface
   h2d
   d2h
   clocks
   physical
   scan
   model
   verification
   integration
   crossings
   design_review

Data flow
---------

H2D messages enter on the west edge, are registered, steered by cache ID and written into the queues of their agent. Each agent's port, on the agent's divided clock, takes its messages from those queues. D2H messages enter at the agent ports, are staged and queued per agent, and leave on the west edge through one arbiter per channel. D2H data lines wait in a shared line buffer until both beats are in. The request tracker records every D2H request when it wins the request arbiter, and checks every H2D response and data line against it.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - clock generation
     - ``dcoh_clkgen``
     - clk_link
     - 2-bit divider, scan clock muxes, root clock gates and their enable registers
   * - resets
     - ``dcoh_reset``
     - each domain
     - synchronised assertion and release in each domain
   * - link ingress
     - ``dcoh_link_rx``
     - clk_link
     - H2D input registers, cache-ID decode, credit return
   * - H2D splitter
     - ``dcoh_h2d_split``
     - clk_link
     - steering, drops, tracker look-ups
   * - H2D queues
     - ``dcoh_h2d_queue`` (x4)
     - clk_link
     - snoop queue (``REQ_QUEUE_DEPTH``), response queue (8), 64-line data FIFO in two 64x256 macros
   * - agent port
     - ``dcoh_agent_port`` (x4)
     - clk_div2 or clk_div4
     - every agent pin register, H2D output staging (``dcoh_port_h2d``) and D2H input staging (``dcoh_port_d2h``)
   * - D2H queues
     - ``dcoh_d2h_queue`` (x4)
     - clk_link
     - request and response queues and completed-line descriptors
   * - D2H line buffer
     - ``dcoh_d2h_buffer``
     - clk_link
     - four 256x128 macros, line allocation, free lists, bank schedule
   * - D2H arbiter
     - ``dcoh_d2h_arb``
     - clk_link
     - one weighted round-robin arbiter per D2H channel
   * - link egress
     - ``dcoh_link_tx``
     - clk_link
     - D2H output registers with two-entry skids
   * - request tracker
     - ``dcoh_tracker``
     - clk_link
     - the 128x64 macro and the live request state
   * - registers
     - ``dcoh_regs``
     - pclk and clk_link
     - APB slave, configuration, counters, error log
   * - wrappers
     - ``dcoh_sram_*``, ``dcoh_clock_gate``, ``dcoh_clock_mux``, ``dcoh_clock_buf``, ``dcoh_sync``
     -
     - every macro, clock cell and synchroniser is instantiated through these

Every queue and the tracker are in the clk_link domain. The agent ports are a thin layer of registers in the divided domains, so every transfer between the link side and an agent is one synchronous crossing between clk_link and a divided clock, with one link period in either direction.

Rates and sizes
---------------

A line is 64 bytes, so one line every two link cycles at 1.0 GHz is 32 GB/s. An agent port moves one 32-byte beat per agent edge on each data channel, which is 16 GB/s for agents 0 and 1 and 8 GB/s for agents 2 and 3. With all agents active the agents can offer 48 GB/s, so the link sets the rate. With agent 0 stalled the other three offer 16 + 8 + 8 = 32 GB/s, exactly the link rate, so no port may lose a cycle to a credit loop or a slot conflict.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - H2D snoop queue
     - ``REQ_QUEUE_DEPTH`` entries per agent, 8 planned, 4 to 12 accepted, 4 built (the nearest to the planned cell count, see the README)
     - the sizing parameter; it changes how many snoops an agent absorbs before backpressure (its request credits, 4, 8 or 12 at reset), not the rate, as :doc:`interface` gives under Snoop rate and request queue depth. At 4 the block misses the rate for agents 0 and 1 (review row V1 of :doc:`design_review`)
   * - open-snoop table
     - 8 entries per agent, each a UQID and three flags
     - a snoop taken by the agent stays here until its response and any promised line are taken, so an agent reset can close it; 8 covers a response loop of 16 link cycles at one snoop every two. The block frees an entry late enough to hold agents 0 and 1 to 6 open snoops and agents 2 and 3 to 7 (review row V2)
   * - H2D response queue
     - 8 entries per agent
     - covers a burst of GOs while the agent's response ready is low for a few agent cycles
   * - H2D data FIFO
     - 64 lines per agent, two 64x256 macros (one per beat)
     - covers the credit loop many times over: agent 1 takes a line every 4 link cycles, so 64 lines last 256 cycles
   * - request tracker
     - 32 entries per agent, 128 in all
     - CQID is 5 bits; agent 1 reading at full rate (a line every 4 link cycles) with 32 entries needs the host to answer within about 128 link cycles less the pipeline, so the bench's host answers within 100
   * - D2H line buffer
     - 256 lines, 32 reserved per agent and 128 shared
     - four 256x128 macros, two per beat
   * - macro area
     - 18,428 um2
     - 8 x 33.25 x 46.8 + 4 x 16.72 x 84.0 + 16.72 x 21.6

Size
----

The requirements estimate about 48,000 placed cells. The design as planned is about twice that, and its planned size is therefore about 96,000 placed cells, which is the ``cells`` figure of the sign-off limits. With ``REQ_QUEUE_DEPTH`` at 4, the smallest accepted value, synthesis gave 85,506 cells (23,446 flops) and placement 95,816 cells (run F5). With the closing of open snoops and write pulls at an agent reset (review cases S2 and S3), synthesis gives 83,909 cells and 25,807 flops, which is 2,361 more flops and 1,597 fewer cells than before. The cell area grew from 12,639 to 13,374 um2. The design was neither padded nor cut to reach either figure.

The requirements accept ``REQ_QUEUE_DEPTH`` from 4 to 12, with 8 planned. ``make depth-synth`` synthesizes the top at 8 and 12 from copies of the RTL with only that default changed (Queue depths in :doc:`verification`), and depth 4 is the block's own netlist of the same RTL. The figures below are from synthesis at commit ``b4a81ef``.

.. list-table::
   :header-rows: 1

   * - ``REQ_QUEUE_DEPTH``
     - cells
     - flops
   * - 4
     - 83,909
     - 25,807
   * - 8
     - 85,911
     - 26,891
   * - 12
     - 87,185
     - 27,975

Each step of four entries adds 1,084 flops. A snoop queue entry holds 67 bits (opcode, address, UQID, order tag and two flags), which gives 1,072 for four entries in each of the four agents, and the three queue pointers of each agent grow by one bit, which gives 12 more.

Snoop latency
-------------

A snoop passes the ingress register, the steering stage and the queue write, and is loaded into the agent port register at the next agent edge that the queue's slot allows. With one cycle to wake the gates from idle, the designed latency is given in :doc:`h2d` for every divider phase. The limits are 8 link cycles to agents 0 and 1 and 12 to agents 2 and 3, since the latency counts against the host's coherence latency. The ordering rule of :doc:`interface` (a snoop waits until every earlier response has been transferred at the agent's pins) adds delay only when a response backlog exists, which is contention and outside this figure.

Timing budgets
--------------

The clock targets are in :doc:`clocks`. Each budget below is a clk_link period of 1000 ps less what the rest of the path takes.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - link input to ingress register
     - 570 ps
     - 1000 ps less the 400 ps input delay and 30 ps uncertainty, so the ingress registers sit within about 40 um of the west edge
   * - link egress register to output
     - 570 ps
     - the same, for the 400 ps output delay
   * - link D2H ready to egress hold logic
     - 570 ps
     - ready feeds a two-entry skid, so it drives few loads
   * - H2D data macro to agent port register
     - about 450 ps of wire and mux
     - 1000 ps less the macro's 218 ps access with its 10% typical-view derate (240 ps), the capture uncertainty (60 ps at 500 MHz, 120 ps at 250 MHz), up to 80 ps of crossing skew and the register's setup; the register sits in the macro pair's channel
   * - D2H grant to line buffer address
     - one clk_link cycle
     - agent choice, credit check and select, so that a line leaves every two cycles
   * - root gate enable
     - about 650 ps
     - 1000 ps less the gate's early clock; each enable is one register, an ordinary balanced leaf, placed beside its gate
   * - agent inputs and outputs
     - 940 ps at 500 MHz, 1880 ps at 250 MHz
     - the period less the 1.0 ns or 2.0 ns outside and the uncertainty
   * - APB
     - 5.5 ns less uncertainty
     - 10 ns less 4.5 ns outside

Idle power
----------

Standard-cell power with the link up and every agent idle must be at most 15% of full load. Whole clock branches are therefore stopped close to the root: each agent's port, each agent's H2D and D2H queues, the line buffer, the tracker, the egress registers and the steering stage sit behind root gates. Only the ingress valid and field registers (behind leaf gates enabled by their valid pins), the wake registers, the credit counters, the enable registers, the divider, the reset synchronisers and the registers' clk_link side stay clocked at idle. :doc:`clocks` gives the gates, their wakes and why the first message after idle is never lost.

Floorplan
---------

The outline is 1.6 wide to 1 tall. It was sized for 53% utilization at placement from the netlist of run F5 and has been fixed since the RTL was frozen. The link abuts the west edge, agents 0 and 1 are on the north, agents 2 and 3 on the south, and APB and scan on the east. :doc:`physical` derives the core from the measured cell area and places the macros from the data flow.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west strip, full height
     - link pins, clk_link and rst_link_n, ingress and egress registers, cache-ID decode, credit return
   * - west centre
     - the D2H line buffer (four 256x128 macros upright in a row, pin edges facing the egress logic and the write bus) and the tracker macro beside that row
   * - north band, east of the buffer
     - agents 0 and 1, each with its pair of 64x256 macros against the north core edge, mirrored so that their pins face a shared channel holding that agent's H2D read registers
   * - south band
     - agents 2 and 3, laid out the same way against the south edge
   * - centre
     - the splitter, the D2H queues and the arbiters
   * - east strip
     - APB pins and registers, scan ports, pclk, scan_clk and presetn

Signals route on M2 to M7. The grid uses the M1 and M2 rails, straps on M5 and M6 with macro grids over the SRAM supply pins, and M7 straps that are the block's supply pins. The static IR drop limit is 3% per rail, with 3 mW for each 64x256 macro, 4 mW for each 256x128 and 1 mW for the 128x64 at full activity.

Sign-off
--------

The block is signed off when the sign-off command gives SIGNOFF PASS in both modes (``func`` and ``shift``) at the SS and FF corners, and the project's own checks pass: insertion delay and skew, utilization, the SLVT share, the idle-to-full power ratio, the scan shift simulation and the four-state reset simulation. The block is flat, so there is no flat-timing check across levels. What is still open stands in ``signoff/pending`` and in the README.
