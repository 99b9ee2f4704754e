H2D path
========

The H2D path carries snoops, responses and data lines from the link to the four agent ports. It is built from four units: the ingress ``dcoh_link_rx``, the splitter ``dcoh_h2d_split``, one ``dcoh_h2d_queue`` per agent (instances ``u_h2dq0`` to ``u_h2dq3``) and the H2D half of each agent port, ``dcoh_port_h2d``. The port half runs on its agent's clock and everything else on clk_link. Nothing in the path can hold up the link, because the link layer sends a message only against a credit and every credit stands for a free queue entry.

Pipeline
--------

A message accepted at the link at edge A passes the stages below. The table gives the edge at which each stage loads.

.. list-table::
   :header-rows: 1

   * - stage
     - unit and clock
     - loads at
     - work
   * - ingress register
     - ``dcoh_link_rx``, clk_link trunk
     - A
     - The valid registers load on every edge. The field registers load only while their valid pin is high, so each channel gets its own leaf gate and the first message after idle is captured. The cache ID is decoded against the map after the register, and the lowest agent whose entry holds the ID is chosen.
   * - first stage
     - ``dcoh_h2d_split``, ``gclk_split``
     - A+1
     - The decoded message is registered. A response or data beat looks up the tracker from this register and gets its answer in the same cycle. A data beat is copied into its agent's write buffer at A+2, before its fate is known.
   * - second stage
     - ``dcoh_h2d_split``, ``gclk_split``
     - A+2
     - The steering decision of the H2D steering table in :doc:`interface` is registered, with the events and the error log. A discarded response or line returns its credit from here.
   * - queue
     - ``dcoh_h2d_queue``, ``gclk_h2dq<N>``
     - A+3
     - The snoop or response is written into its queue. A data beat is written from the write buffer into its macro at A+3, or one cycle later when a read holds the macro.
   * - port register
     - ``dcoh_port_h2d``, ``gclk_port<N>``
     - first agent edge that the queue can load
     - The message appears on the agent pins.

A data line is decided at its first beat. The second beat follows in the next cycle, still presents its tracker look-up so that the tracker clears the data expectation, and is steered by the first beat's decision. Credits of a discarded line are returned once, at the first beat, while events are counted per beat.

The splitter reports its events as counts per cycle, because all three channels can report an error in the same cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``evt_unmapped``
     - 2
     - H2D messages in this cycle whose cache ID no map entry holds (0 to 3)
   * - ``evt_disabled``
     - 8
     - bits 2N+1 to 2N: messages for disabled agent N in this cycle (0 to 3)
   * - ``evt_no_entry_h2d``
     - 2
     - responses and data beats in this cycle that matched no live entry (0 to 2)
   * - ``err_valid``, ``err_kind``, ``err_cache_id``, ``err_tag``
     - 1, 4, 4, 12
     - one error to log in this cycle, the snoop's before the response's before the data beat's

Signals between the units
-------------------------

Every signal below is a clk_link signal except the port's outputs, which come from agent-clock registers and are read across one link period.

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - to
     - meaning
   * - ``rx_<ch>_valid``, ``rx_<ch>_agent[3:0]`` and the fields
     - ingress
     - splitter
     - the ingress registers, with the one-hot map decode (zero when no entry holds the ID) and ``rx_dat_last`` for the second beat
   * - ``sq_req_push[3:0]``, ``sq_rsp_push[3:0]``, ``sq_dat_push[3:0]`` and shared fields
     - splitter
     - queues
     - queue writes, one bit per agent, with ``sq_req_local`` marking a snoop for a block answer
   * - ``sq_dat_capture[7:0]``, ``sq_dat_data[255:0]``
     - splitter
     - queues
     - beat B of agent N is copied into that agent's write buffer when bit 2N+B is high, one cycle ahead of its write
   * - ``ph_<ch>_load``, ``ph_dat_load[1:0]`` and fields, ``ph_dat_beat0``, ``ph_dat_beat1``
     - queue
     - port
     - loads in the slot cycle, with the macro outputs as the two beats
   * - ``ph_<ch>_occupied[1:0]``, ``ph_req_count[1:0]``, ``ph_rsp_count[3:0]``
     - port
     - queue
     - skid and output valid bits per channel, and the snoops and responses taken at the pins
   * - ``h2dq_req_release``, ``h2dq_rsp_release[3:0]``, ``h2dq_dat_release[6:0]`` per agent, ``split_rsp_release[3:0]``, ``split_dat_release[3:0]``
     - queues, splitter
     - ingress
     - credits freed in this cycle
   * - ``lrsp_valid``, ``lrsp_uqid[11:0]``, ``lrsp_ready``
     - queue
     - D2H queue of the same agent
     - a snoop that the block answers with RspIHitI, taken at an edge with both high
   * - ``rx_wake``, ``h2dq_wake[3:0]``, ``ph_wake`` per agent, ``trk_wake``
     - ingress, splitter, queues
     - gate enables
     - wakes of the splitter, queue, port and tracker gates
   * - ``port_armed[3:0]``
     - ingress
     - queues
     - the port gate of agent N passes its next edge

Queues
------

Each agent has three queues, all written on clk_link and read by the agent's port.

.. list-table::
   :header-rows: 1

   * - queue
     - entries
     - storage
   * - snoop queue
     - ``REQ_QUEUE_DEPTH`` (4 to 12, 4 in this build)
     - flops: opcode, address, UQID, order tag, order flag, block-answer flag
   * - response queue
     - 8
     - flops: opcode, data, CQID
   * - data FIFO
     - 64 lines
     - headers (CQID and a poison bit per beat) in flops, beat 0 in macro ``u_beat0`` and beat 1 in macro ``u_beat1``

A snoop leaves its queue, and frees its entry and credit, in the link cycle that loads it into the port. In the same cycle it opens an entry in the agent's open-snoop table, which holds 8 entries with the snoop's UQID and three flags (answered, promises a line, line taken). From then on the port's output register or skid entry holds the snoop, and the table keeps its UQID for an agent reset. The queue reads the agent's D2H response pins in its slot, the link cycle that ends on the agent edge, and compares the UQID of a response taken at that edge with every valid entry that has no answer. A match that promises no line frees the entry at that edge, and a promise sets the answered and promise flags. The line buffer reports every line of the agent that it completes with its UQID, and an answered entry is freed once it has its line. The agent may answer in any order. A snoop is loaded only while a table entry is free or is being freed by the answer taken at the same edge, so the snoops presented, held behind and taken and not answered never number more than 8. The table is what lets an agent reset answer every snoop that the agent did not answer. A response leaves its queue, and returns its credit, when it is loaded into the port. A data line leaves when its second beat is read.

Port loads and the macro read slot
----------------------------------

The port half holds, for each channel, the output register on the pins and one skid entry behind it. The queue loads a channel only in its slot, the link cycle that ends on the agent edge, and only when the skid entry is empty. Both facts are known from registers during the whole agent cycle, so the agent's ready goes no further than the port's own registers. When the agent takes a message at every edge, the output register empties and refills at each edge, and one message a channel is delivered per agent edge.

A data beat is read from its macro one link cycle before the slot, so that the macro output is captured directly by the port register at the agent edge. The port selects the macro output or its skid entry through one AND-OR level whose selects are registers.

.. list-table::
   :header-rows: 1

   * - agents
     - read issued in the cycle with ``div_phase``
     - macro output valid in the cycle with ``div_phase``
     - port register loads at the end of that cycle
   * - 0 and 1 (500 MHz)
     - 0 or 2
     - 1 or 3
     - yes
   * - 2 and 3 (250 MHz)
     - 2
     - 3
     - yes

Reads own their slot. A beat is always written from a write buffer, one 256-bit register beside each macro. The buffer is loaded one cycle ahead of the write, and the write waits one more cycle when it meets a read of the same macro. One register a macro is enough, because a macro is read at most once in four link cycles (beat 0 and beat 1 of a line are read at consecutive agent edges) and a beat for the same macro arrives at most once in two. A line becomes readable only after its second beat has been written, and the second beat is never written before the first.

The port gate must be open at the edge at which the queue loads. Its enable register samples ``ph_wake`` at each agent edge, and ``dcoh_link_rx`` keeps a copy of that sample (``port_armed``) on the trunk. The queue loads only when ``port_armed`` is high. ``ph_wake`` is high from the ingress cycle of a message for the agent until the queue is empty, so the copy never claims an open gate that is closed.

Snoop order
-----------

A snoop may reach the agent pins only after every response that was accepted at the link before it, or in the same link cycle, has been taken at the agent's response pins on an earlier agent edge. Responses and snoops pass the splitter in the same number of stages, so responses accepted in the same link cycle as a snoop are written in the same cycle as the snoop.

Each snoop is tagged with the agent's count of written responses, the current cycle's write included. The port counts responses taken at its pins, and the queue follows that count (``rsp_seen``) on clk_link. A snoop sets its order flag once ``rsp_seen`` equals its tag, and only a snoop with its flag set is loaded. The counts are 4 bits wide. At most 10 responses can be written and not yet taken (8 credits in the queue and 2 in the port), and ``rsp_seen`` lags the port by at most 2, so a tag is at most 12 ahead of ``rsp_seen`` and the first equality is the right one. The flag is kept once set, because a snoop that waits for port space can see the count pass its tag.

Credits
-------

``dcoh_link_rx`` keeps, for each agent and channel, a count of the credits that it owes the link layer. The count is loaded with the programmed value while ``link_rst`` is high, so the programmed credits are returned one a cycle after the reset ends. Each freed entry then adds one. Each ``lnk_h2d_*_crd_rtn`` bit is a register that pulses while the count is not zero, and the snoop bit also pulses when an entry is freed in the same cycle, so a snoop's credit reaches the pin at the link edge after its load. An agent reset never touches these counts.

.. list-table::
   :header-rows: 1

   * - channel
     - count width
     - credits freed by
   * - snoop
     - 4 bits
     - the load into the port, or a block answer for a queued snoop leaving on ``lrsp``, passed on in the same cycle
   * - response
     - 4 bits
     - the load into the port, a discard in the splitter, or the flush of an agent reset (several in one cycle)
   * - data
     - 7 bits
     - the read of a line's second beat, a discard in the splitter at the first beat, or the flush of an agent reset (several in one cycle)

Agent reset
-----------

The port's reset register ``agt_rst_port[N]`` rises at the agent edge at which the port drops its valids and readies, and ``agt_rst_link[N]`` follows one link cycle later, so the queues treat agent N as in reset while either is high. While the agent is in reset:

- the response queue and the data FIFO are emptied, and the credits of all their entries are returned in one cycle,
- a response or data line that the splitter had already steered to the queue is dropped and its credit returned,
- every queued snoop, and every snoop that arrives, is marked for a block answer,
- nothing is loaded into the port.

A marked snoop at the head of the snoop queue is offered on ``lrsp_valid`` and ``lrsp_uqid``, and the D2H queue sends it to the host as RspIHitI, once the port's snoop entries are empty. A snoop that had already been loaded into the port is no longer in the queue. It has an open-snoop entry like a taken snoop, whether or not the agent took it at the edge at which the port valid fell, and is answered from the table.

Every open-snoop entry that is valid during the reset, or is allocated during it, is marked lost. Four link cycles after the reset starts it has settled: by then the line buffer has completed every beat that it took from the port before the reset, and the line flags are final. The agent's last answer was taken at the edge at which the reset started, so from then on a lost entry is closed by the block:

- an entry without an answer is offered on ``lrsp`` once the port's response staging is also empty, as RspIHitI, or as RspIFwdM (``lrsp_forward``) when its line flag is set. A response that leaves the staging after the reset still answers its entry first.
- an entry that was answered with a promise and has no line is owed a poisoned line. The queue offers the lowest owed entry to the link egress on ``poison_valid`` and ``poison_uqid`` and frees it when the egress acknowledges the line. This is worked out at every cycle, so a response that reaches the queue late is still served.

Open-snoop answers go ahead of queued marked snoops on ``lrsp``. The agent's ``reset_pending`` output is high while a lost entry is valid, and it is counted with the tracker's orphans. Snoops that arrive after the reset are queued behind the marked ones and are not loaded until the marked ones have left.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - logic in the path
   * - link input pin to ingress register
     - 600 ps less 30 ps uncertainty
     - none, and the valid pin also enables the field registers' leaf gates
   * - ingress register to first stage
     - 1 link cycle
     - cache-ID decode (four 4-bit compares and a priority pick)
   * - first stage to second stage
     - 1 link cycle
     - tracker look-up, 128 to 1, and the steering decision
   * - queue to port register
     - 1 link cycle, with 80 ps of skew between the clocks
     - load decision and a 12 to 1 (snoops) or 8 to 1 (responses) read multiplexer
   * - agent D2H response pin to the open-snoop table, the queue's pointers and the credit count
     - 2 link cycles at 500 MHz and 4 at 250 MHz (a multicycle path), less the agent's input delay of 1.0 or 2.0 ns
     - a 12-bit UQID compare with each of the 8 entries, the load decision and the credit count
   * - macro output to port register
     - 1 link cycle less 240 ps of macro access, 120 ps of uncertainty at 250 MHz and 80 ps of skew
     - one AND-OR level, which leaves about 450 ps for the wire, so the port's data registers sit in the channel between the agent's two macros
   * - credit return register to pin
     - 600 ps less 30 ps uncertainty
     - none

Snoop latency
-------------

Without contention, a snoop is written into its queue at A+3 and is loaded at the first agent edge E with E at least A+4. The port gate adds a second condition. Its wake starts in the ingress cycle A, and the gate's enable is sampled at agent edges only, so E must also be at least A+1 plus one agent period. The table gives the latency E - A measured from full idle, with every gate closed, for each ``div_phase`` of the cycle in which the snoop is on the link pins.

.. list-table::
   :header-rows: 1

   * - ``div_phase``
     - agents 0 and 1
     - agents 2 and 3
   * - 0
     - 5
     - 7
   * - 1
     - 4
     - 6
   * - 2
     - 5
     - 5
   * - 3
     - 4
     - 8
   * - worst (limit)
     - 5 (8)
     - 8 (12)

With agent 0 holding its readies low, agents 1, 2 and 3 each take one data beat at every agent edge, which is the link's full rate. With all agents active the path moves one line every two link cycles.
