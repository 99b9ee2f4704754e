D2H path and request tracker
============================

D2H messages enter at the four agent ports, wait in small per-agent queues and leave on the west edge through one arbiter per channel. Requests and responses are queued in flops. Data lines are written into a shared line buffer of four 256x128 macros and leave once both beats are in. Every request is recorded in the request tracker when it wins its arbiter, and every H2D response and data line is checked against the tracker.

.. list-table::
   :header-rows: 1

   * - stage
     - module
     - clock
     - holds
   * - agent port, D2H half
     - ``dcoh_port_d2h`` (x4)
     - the agent's divided clock
     - pin registers and staging: 2 requests, 2 responses, 4 data beats (agents 0 and 1) or 3 (agents 2 and 3)
   * - D2H queues
     - ``dcoh_d2h_queue`` (x4)
     - clk_link
     - 2 requests and 2 responses per agent, merging of block-made RspIHitI
   * - line buffer
     - ``dcoh_d2h_buffer``
     - clk_link
     - 256 lines, allocation, free lists, completed-line lists, bank schedule, egress reads
   * - arbiters
     - ``dcoh_d2h_arb``
     - clk_link
     - one weighted round-robin arbiter for each of the three channels
   * - egress
     - ``dcoh_link_tx``
     - clk_link
     - a two-entry output skid for each channel
   * - tracker
     - ``dcoh_tracker``
     - clk_link
     - the 128x64 macro and five state bits per entry

Every transfer between a port and the link side is a synchronous register read across the divided-clock boundary with one link period to settle. There is no synchronizer on this path.

Port staging
------------

Each channel of a port is a small FIFO written at agent edges. For every entry the port keeps a write toggle, which it flips when it writes the entry, and the link side keeps a read toggle, which it flips when it takes the entry. An entry holds a message when its two toggles differ. The link side also drives a one-hot read select, and the port returns the selected entry on its ``pd_*`` outputs, so only one entry's wires run from each port to the centre. The data outputs are zero while the select is zero, so that the line buffer can OR the four ports together.

A ready pin is a register. At each agent edge the port sets it for the next edge when the entry after the one just written is free, as seen through the read toggles that the link side had before this edge. A request ready is also held low while the tracker reports an orphan of this agent (``trk_orphan_any``). Every ready falls at the agent edge at which the port's reset register rises, since it is loaded from that register's next value (``agt_stop_d2h[N]``), and stays low while the port is in reset. A transfer at that edge is the last one, and the link side of the agent follows one link cycle later.

The data staging depth follows from that one-edge look-back. A beat written at agent edge k can be taken by the link side from the next link cycle on, and its entry is seen free at the port only at the agent edge after the link edge that took it. An agent that sends a beat at every agent edge therefore keeps its ready high only if every beat leaves within the following window.

.. list-table::
   :header-rows: 1

   * - agents
     - agent period
     - entries
     - link cycles in which a beat can be taken
     - of which write slots of its beat
   * - 0 and 1
     - 2 link cycles
     - 4
     - 5
     - 2 or 3
   * - 2 and 3
     - 4 link cycles
     - 3
     - 7
     - 3 or 4

With agent 0 stalled, agents 1, 2 and 3 together offer exactly one beat per link cycle, which is every write slot. Agents 2 and 3 write their beat 0 on the same edge, and agent 1 meets them every second edge, so a beat can wait for up to two slots of its kind. Three entries at 500 MHz or two at 250 MHz leave a window too short for some divider phases and start offsets, and the ready then falls (2.13 and 2.40 link cycles per line were measured in simulation for those two cases). The two request and two response entries per port are enough because the D2H queues drain them in the link cycle after they are written. A request waits in the staging instead while its CQID has an open write record in the tracker (see Request tracker).

After four agent cycles in which no D2H valid pin is high and the staging is empty, the port lowers its readies and ``pd_busy``, and its clock gate may close. ``pd_wake_pins`` is the OR of the three D2H valid pins, and it feeds the ungated wake register. When the gate reopens, the first edge that sees a valid pin raises the readies for the next edge, so an idle agent finds its readies low for about two agent cycles.

D2H queues
----------

Each agent has a request queue and a response queue of two entries each in flops. A queue takes the head of its port staging whenever it is not full, so it can take and give one message every link cycle. The queue heads go to the arbiters. A response queue also takes the block-made responses of its agent (``lrsp_*``) as RspIHitI (5'b00100) with the snoop's UQID, or as RspIFwdM (5'b01111) when ``lrsp_forward`` is high. In a cycle where both a port response and a block-made one wait, the port response is taken first and ``lrsp_ready`` stays low.

A request queue takes no request from the staging while the tracker's write record of the request's CQID (``trk_wrec``) is open, which happens only when the agent reuses the CQID of a pull whose line is still in the port's staging. The request then waits there until the line has reached the buffer.

While the agent is in reset (``agt_rst_link`` or the port's own reset ``pd_rst``), the queue stops reading the port's request staging, resets its request read toggles and empties the request queue. Responses already in the queue, the agent's own and the block-made ones, are kept and sent, and new block-made ones are accepted during the reset, because they answer snoops that the host is still waiting for. The response staging of a port is reset only by the link reset, and the queue keeps reading it during an agent reset, so a response that the agent sent before its reset still reaches the link. Each response taken from the staging is reported to the agent's snoop queue with its UQID and a flag for the opcodes that promise a line (RspSFwdM, RspIFwdM and RspVFwdV).

Line buffer
-----------

Banks and slots
~~~~~~~~~~~~~~~

The buffer holds 256 lines. Banks 0 and 1 (instances ``u_bank0`` and ``u_bank1``) hold beat 0, bits 127 to 0 and 255 to 128. Banks 2 and 3 hold beat 1 in the same way. The two banks of a beat always share address, chip enable and write enable. Each beat's banks alternate a read slot and a write slot, and the slots of the two beats are opposite, so the egress reads one beat and the agents write one beat in every link cycle. The slot is given by bit 0 of the divider count (``div_phase``).

.. list-table::
   :header-rows: 1

   * - div_phase[0] of the cycle in which the macro pins are driven
     - banks 0 and 1 (beat 0)
     - banks 2 and 3 (beat 1)
   * - 0
     - read
     - write
   * - 1
     - write
     - read

Every macro pin is driven straight from a register (address, chip enable, write enable and one shared 256-bit write data register, whose halves go to the even and the odd banks). The registers are loaded in the cycle before their slot.

Allocation
~~~~~~~~~~

A line is allocated when its beat 0 is taken from the port staging. Lines 32N to 32N+31 are agent N's reserved lines and lines 128 to 255 are shared. An agent takes a reserved line while it holds fewer than 32 of them, and a shared line otherwise. Reserved lines are allocated and freed in order, since an agent's lines leave in allocation order, so each agent's reserved lines form a ring with an allocation pointer and a free pointer. Shared lines are tracked by a 128-bit free map with an owner field per line, and a free line is picked by a priority encoder into a registered candidate one cycle ahead. Allocations come at most every second cycle, so the candidate is always fresh. An agent whose reserved lines are all in use while no shared line is free cannot start a line, so its staging fills and its ``d2h_dat_ready`` falls.

Write schedule
~~~~~~~~~~~~~~

In a cycle with div_phase[0] high the schedule picks a beat 0, and in the other cycles a beat 1. Among the agents whose staging head is a beat of that kind (and, for a beat 0, who can get a line), it takes the oldest head, the lower agent first on a tie. The age of every staging entry is counted in link cycles from the cycle in which it is first seen, saturating at 7. The write then takes three cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - c
     - pick the agent, flip its read toggle, allocate the line for a beat 0 or take the agent's open line for a beat 1, and register the one-hot select
   * - c+1
     - the selected port drives its entry, the four ports are ORed into the write data register, and the bank registers are loaded for the write slot
   * - c+2
     - the macros write, and the beat's UQID and poison bit are registered
   * - c+3
     - for a beat 1, the line's UQID and poison bits are written into the line table and the line is appended to its agent's list

Note that the select register drives the 256-bit AND-OR inside each port, and the port's output crosses back to the write data register through one OR level. This is the widest path of the block and it has one link period, port to buffer and back.

Completed lines and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each agent's completed lines form a list in allocation order, linked through a 256-entry next-line table. The same 256 entries hold each line's UQID and its two poison bits. Each agent keeps the head, the tail and the count of its list. The list can therefore hold every line the agent can have, its 32 reserved lines plus all 128 shared lines.

The data arbiter grants a line only in cycles with div_phase[0] high. The grant, the selection of the granted agent's head line and the loading of the beat 0 bank address all happen in that one link cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - g
     - grant: agent choice, space check, head line to the beat 0 address register
   * - g+1
     - beat 0 is read. The line is pending for its beat 1 read, and its table entry is read for the next head, the UQID and the poison bits
   * - g+1 or a later cycle with div_phase[0] low
     - the beat 1 address is loaded and the line is freed (its beat 0 was read in g+1 and its beat 1 is read in the next cycle)
   * - from g+2
     - beat 0 is held on the macro outputs of banks 0 and 1 until the egress takes it
   * - two cycles after the beat 1 issue
     - beat 1 is held on the outputs of banks 2 and 3

The macro outputs keep their data until the next read, so they serve as the first egress stage and no line is copied into flops. A beat 1 read is issued only when the previous beat 1 has left the bank outputs or leaves at that edge. A line is granted only when no line waits for its beat 1 read and the previous beat 0 has left the bank outputs or leaves at the next edge. These checks depend on registers and on the egress skid's free flag, which is itself a register function, so the link's ready never reaches the grant. A register that alternates between beat 0 and beat 1 selects which bank pair feeds the egress, so beats leave in line order.

Reset of one agent
~~~~~~~~~~~~~~~~~~

While agent N is in reset, the buffer takes nothing from its staging. Beats that the schedule had already picked are written, and a beat 1 among them still completes its line. Complete lines stay in the agent's list and are granted and sent as usual. In the first cycle of the reset the buffer frees the agent's open line, the line whose beat 0 was taken and whose beat 1 was not, since the agent will not send the rest. The open line is always the agent's newest line, so a reserved open line is freed by stepping the ring's allocation pointer back.

Every completed line is reported with its agent and UQID to that agent's snoop queue and to the tracker, which close the snoop or write pull that the line answers.

Poisoned lines
~~~~~~~~~~~~~~

A line that the block owes after an agent reset is sent by the link egress (``dcoh_link_tx``). The four snoop queues and the tracker each offer at most one owed line at a time, with its UQID. The egress takes the lowest offering source, the tracker first, and inserts the two beats into the D2H data skid between two lines of the buffer, while it holds ``tx_dat_free`` low for the buffer. The beats carry data zero, poison high and the cache ID of the agent. The egress acknowledges the source when it loads the second beat and waits one cycle before it takes the next offer, so that it never sees an offer that has just been served.

Arbiters
--------

Each channel has its own weighted round-robin arbiter over the four agents, with a last-winner register and a run counter. The last winner keeps the grant while it has a message and its run is below its weight (``cfg_weight_*``, where 0 acts as 1). Otherwise the grant passes to the first agent with a message in the order after the last winner, in which the last winner comes last, and that agent starts a run of 1. Both registers change only at a grant, and ``rst_link_n`` sets them to agent 3 and a run of 0. Data is counted in lines. A request is granted only when the request skid has a free entry, and the grant writes the tracker at the same edge. A response is granted when the response skid has a free entry. A line is granted when the line buffer reports space, as described above. The three channels share no state, so responses and data never wait for requests.

Egress
------

Each channel ends in a two-entry skid. The pins show the entry at the head pointer, with the valid pin from its own register. A load always goes into an entry that is already empty, so only the head pointer, the two full flags and the valid register depend on the ``lnk_d2h_*_ready`` pin, which keeps that pin's load small within its 570 ps budget. The cache ID is taken from ``cfg_map_id`` when the entry is loaded. A data channel sustains one beat per cycle, because an entry freed at one edge is loaded at the next while the other entry is being shown.

Request tracker
---------------

The macro (``u_store``) holds one word per entry {agent, CQID}: the line address in bits 45 to 0 and the opcode in bits 50 to 46. The live state is kept in flops, five bits per entry.

.. list-table::
   :header-rows: 1

   * - bit
     - set by
     - cleared by
   * - live
     - allocation
     - the last expectation cleared, or the agent's reset (the entry becomes an orphan)
   * - orphan
     - agent reset of a live entry
     - the last expectation cleared, or a new allocation
   * - expects GO
     - allocation, from the opcode table of :doc:`interface`
     - GO, GO_WritePull, GO_Err, GO_WritePull_Drop
   * - expects data
     - allocation
     - beat 1 of a data line, GO_Err
   * - expects write pull
     - allocation
     - WritePull, GO_WritePull, GO_Err, GO_WritePull_Drop

Each entry also keeps a write record in flops, a valid bit and a 12-bit UQID, apart from the state bits above. The record is set when the splitter passes WritePull or GO_WritePull to an entry that expects a write pull, live or orphan, and takes the pull's UQID from ``rsp_data``. It is cleared when the line buffer completes a line of that agent with that UQID (32 compares for each agent), or when the link egress has sent the block's poisoned line for it. An agent may reuse the CQID as soon as it has sent the line, before the buffer has completed it, so the records go to the D2H request queues (``trk_wrec``), which keep such a request in the port's staging until the record is cleared. Every open pull therefore has its own record until its line has reached the buffer or its poisoned line has been sent. The record does not keep the entry live, but it keeps the agent from being quiescent (``trk_live_any``).

An owed flag marks the records that the block must answer itself. A pull for an orphan sets it at once. For agent N's reset it is set on every record of agent N in every cycle of the reset from the settle point on, four link cycles after the reset starts, when the buffer has completed every beat that it took before the reset. A record opened later in the reset is therefore owed too. The tracker offers the lowest owed record to the link egress, and ``trk_orphan_any`` stays high while agent N has an orphan or an owed record.

A request grant in cycle g loads the macro's address, write data and enables, and the next edge writes both the macro and the state bits. The request leaves the egress skid no earlier than that edge, so no response can reach an entry before it is written. A request whose entry is still live or orphan raises ``evt_no_entry_req`` and replaces the entry.

The splitter's look-ups are answered from the flops in the same cycle. Each entry clears what the message clears at the end of the cycle, without waiting for the match, since clearing an expectation that an entry lacks changes nothing. This keeps the update path to the index decode and a few gates. A look-up of an entry that is being allocated in the same cycle sees the old state, and the allocation wins.

A ``dbg_read`` pulse is held pending until a cycle without a request grant, which loads a read of entry ``cfg_dbg_index`` into the macro registers. ``dbg_done`` pulses in the cycle in which the read data appears, three cycles after ``dbg_read`` when no grant intervenes. ``dbg_word`` is the macro's read port itself, which holds its value until the next read (only debug reads read the macro), and ``dbg_state`` is the snapshot of the five state bits taken when the read is issued.

Signals between the units
-------------------------

Signals without a clock note are clk_link. Per-agent vectors put agent N at bits [N*W +: W].

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``pd_req_wtog[1:0]``, ``pd_rsp_wtog[1:0]``, ``pd_dat_wtog[3:0]``
     - port (divided clock), queue and buffer
     - write toggles of the staging entries; bit 3 of the data toggles is 0 on agents 2 and 3
   * - ``pd_req_rtog``, ``pd_rsp_rtog``, ``pd_dat_rtog``
     - queue and buffer, port
     - read toggles
   * - ``pd_req_sel``, ``pd_rsp_sel``, ``pd_dat_sel``
     - queue and buffer, port
     - one-hot entry select; the data select is zero unless a beat is being written
   * - ``pd_req_opcode``, ``pd_req_cqid``, ``pd_req_address``, ``pd_rsp_opcode``, ``pd_rsp_uqid``, ``pd_dat_data``, ``pd_dat_uqid``, ``pd_dat_poison``
     - port, queue and buffer
     - the selected entry
   * - ``pd_rst``
     - port (divided clock), queue and buffer
     - the port's reset level
   * - ``trk_wrec[127:0]``
     - tracker, queues
     - open write records, bit 32N + CQID for agent N
   * - ``dq_req_*``, ``dq_rsp_*``
     - queue, arbiter
     - queue heads with their valid
   * - ``arb_req_grant``, ``arb_rsp_grant``
     - arbiter, queue
     - pop the head at this edge
   * - ``arb_req_valid``, ``arb_req_agent``, ``arb_req_opcode``, ``arb_req_cqid``, ``arb_req_address``
     - arbiter, tracker and egress
     - the granted request
   * - ``arb_rsp_*``
     - arbiter, egress
     - the granted response
   * - ``buf_dat_avail[3:0]``, ``buf_dat_space``
     - buffer, arbiter
     - the agent has a completed line; a line may be granted in this cycle
   * - ``arb_dat_grant[3:0]``
     - arbiter, buffer
     - one-hot line grant
   * - ``buf_beat_valid``, ``buf_beat_data``, ``buf_beat_uqid``, ``buf_beat_poison``, ``buf_beat_agent``
     - buffer, egress
     - the next beat in line order, taken at an edge where ``tx_dat_free`` is high
   * - ``tx_req_free``, ``tx_rsp_free``, ``tx_dat_free``
     - egress, arbiter and buffer
     - the skid has an empty entry
   * - ``buf_agent_idle[3:0]``
     - buffer, queue
     - no staged beat, held line or beat on the bank outputs for the agent

Clock gating
------------

Each unit reports ``*_busy`` from its own registers. The table lists what else must open its gate one cycle before it is needed.

.. list-table::
   :header-rows: 1

   * - branch
     - busy
     - wakes
   * - ``gclk_port[N]``
     - ``pd_busy``
     - the ungated wake register on ``pd_wake_pins``
   * - ``gclk_d2hq[N]``
     - ``dq_busy``
     - ``dq_wake`` (port staging not empty, or ``lrsp_valid``)
   * - ``gclk_buf``
     - ``buf_busy``
     - ``buf_wake`` (port data staging not empty)
   * - ``gclk_tx``, which also clocks the arbiters
     - ``tx_busy``
     - every ``dq_busy`` and ``dq_wake``, and ``buf_busy``
   * - ``gclk_trk``
     - ``trk_busy`` (which includes an agent reset while the agent has live entries)
     - ``trk_wake`` of the splitter, every ``dq_busy`` and ``dq_wake``, and ``dbg_read``

A request is granted at the earliest in the cycle after its queue was written, and the queue was woken by the staging one cycle before that, so the tracker and the egress are always clocked at the grant edge.

Sizes
-----

The flip-flop counts below are from a generic synthesis of each module.

.. list-table::
   :header-rows: 1

   * - module
     - flip-flops
     - main items
   * - ``dcoh_port_d2h``, agents 0 and 1
     - 1,240 each
     - 4 data beats of 269 bits, 2 requests of 56 bits, 2 responses of 17 bits
   * - ``dcoh_port_d2h``, agents 2 and 3
     - 970 each
     - 3 data beats
   * - ``dcoh_d2h_queue``
     - 168 each
     - 2 requests, 2 responses
   * - ``dcoh_d2h_buffer``
     - 6,710
     - line table 256 x 22 bits (5,632), write data 256, shared free map and owners 384
   * - ``dcoh_d2h_arb``
     - 18
     - three last-winner registers and run counters
   * - ``dcoh_link_tx``
     - 720
     - two entries of 273 bits for data, 62 for requests, 21 for responses
   * - ``dcoh_tracker``
     - 726
     - 5 x 128 state bits, macro input registers
