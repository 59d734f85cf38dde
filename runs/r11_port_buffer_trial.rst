r11: port buffers after each repair (stopped after the ECO)
===========================================================

Commit c7539d9 put a buffer back at each port that a setup repair had left meeting logic.
``make signoff`` was stopped once the layout had finished, because the flow's own reports
already showed misses that sign-off would fail on.

* The route stage buffered 38 ports again. Each of them already had its buffer, and also a
  ``dlygate4sd3_1`` that hold repair had put on the port's net, which the port check did not
  count as a buffer. The new ``buf_8`` cells at the pins moved the routed slack from -0.350 ns
  on global routes to -0.542 ns after detailed routing.
* The ECO took that to -0.166 ns but left five pins over its 0.68 ns slew aim. One split net,
  a 400 um span from an ``inv_16``, was routed as 2,799 um of wire and read 1.77 ns. Split
  again in the second round it read 2.43 ns, and that round was thrown away.
* The fill beside the padded cells worked: 1,094 ``fill_1`` cells went in before the decaps.

Fixes: the port check counts hold delay cells as buffers, and a split net gets one buffer
for each 700 um of its routed wire beyond the first (up to four), spread evenly towards its
loads, in place of a single buffer halfway.
