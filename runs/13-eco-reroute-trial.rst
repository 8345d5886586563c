ECO trial: one hold buffer and a reroute on the fourth pass's database
======================================================================

On the fourth pass (runs/12-fourth-pass) the buffer-and-reroute ECO failed
twice: the router's first pass over the routed block went to 1.9 million
markers. Both trials ran in the session that had extracted parasitics, and
extraction was later found to drop the router's 184,815 patch shapes from the
database (among them the M2 end caps of stacked V1 and V2). This trial asks
whether the ECO works once extraction runs in a session of its own.

Set-up
------

The script (``eco1.tcl``, a scratch copy of the steps that the ECO stage now
has) read the fourth pass's ECO database, whose patches are intact, and the
SPEF that the extraction session had written, at both corners. It then:

- took the fill out and started an incremental global route;
- put one BUFx2 in RVT at the scan input of ``u_reduce.engine_w[125]``, the
  fourth pass's one hold miss (a direct wire from
  ``g_lane[0].u_lane.t_word[126]``);
- legalized with every other cell locked (the buffer moved 0.4 um);
- destroyed the wires of the two changed nets and ended the incremental
  global route.

On global-route wires for the two new nets, hold at FF went from -1.5 to
+1.3 ps; setup at SS stayed at +81.4 ps::

   start | slow setup WNS 81.4 TNS 0.0 hold WNS 10.6 TNS 0.0 | fast setup WNS 338.8 TNS 0.0 hold WNS -1.5 TNS -1.5
   buffer in, global route parasitics on two nets | slow setup WNS 81.4 TNS 0.0 hold WNS 10.6 TNS 0.0 | fast setup WNS 338.8 TNS 0.0 hold WNS 1.3 TNS 0.0

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - guides
     - track assignment
     - first router pass
     - end
   * - a
     - every net's, as the database holds them
     - 509,095 vertical and 371,792 horizontal wires, the whole block
     - 0 violations at 10% after 4 minutes, 21.8 GB
     - stopped by its 22 GB memory cap
   * - b
     - only the two changed nets'
     - 8 vertical and 6 horizontal wires
     - 0 violations at 10% after 4 minutes, 20.6 GB
     - stopped by its 22 GB memory cap

Both ran at 8 threads, beside the fifth pass's clock-tree stage, each inside
a memory cap of 22 GB so that it could not take the machine from that pass.
Neither reached the end of the router's first pass. Unlike the fourth pass's
trials, neither showed a marker at 10%, so the patch shapes that extraction
dropped remain the likely cause of the 1.9 million markers. The router still
visits every region of the block with a single changed net, so an ECO with
any buffer costs a full pass of about 40 minutes and 20 GB or more.

What was not run
----------------

The router's pass did not finish, so neither a clean route of the buffer nor
the DRC, LVS and extracted hold of the result were seen. The ECO stage
(``flow/eco.tcl``) now has this recipe, with guides kept only on the changed
nets, after its Vt swaps; it runs only when an endpoint is still under the
margin after them.
