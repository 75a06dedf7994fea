===========================================================
trial-04: clock tree trials for the mean arrival with table gates
===========================================================

pd-10's flops came 27 ps later than the mean arrival that the integration notes publish (260.4 ps at
SS). Before the next layout we built trial trees in scratch sessions from one placed database of the
sources with the table gates and the synchronizer constraint, with the head of ``flow/cts.tcl`` (clock
multiplexer moves, test clock, tree) and the builder's options varied, and read at once. Nothing of it
was written back. The figure is the mean of early and late arrival at SS over every eighth gclk flop,
with placement parasitics; the same reading of release 2.1's placement and tree (A) gives 268.7 ps,
where pd-09's final layout gives 260.4 ps, so the trial reads about 8 ps above a final layout.

=====  ===============================================  =======  ===============  =========
Trial  Change from the flow                             Buffers  Latency (ps)     Mean (ps)
=====  ===============================================  =======  ===============  =========
A      release 2.1's placement and flow                 301      266.6 to 291.4   268.7
B      none                                             404      271.1 to 303.5   278.4
C      ``-sink_clustering_max_diameter 60``             437      278.2 to 305.2   280.5
D      ``-distance_between_buffers 150``                404      271.1 to 303.5   278.4
E      ``-sink_clustering_size 32``                     456      277.4 to 312.5   281.7
F      ``-sink_clustering_buffer BUFx24``               416      294.4 to 316.1   294.9
G      ``-max_slew 30``                                 481      290.4 to 309.7   289.1
H      table gates moved to the middle of their gates   382      268.7 to 302.8   273.7
I      H with ``-no_insertion_delay``                   368      213.0 to 371.7   314.3
J      H with the table gates as ICGx8DC                397      283.2 to 316.0   286.8
L      H with ``-max_skew 40``                          382      268.7 to 302.8   273.7
M      H with ``-sink_clustering_size 48``              425      272.7 to 300.8   275.7
N      H with ``-load_ratio 0.8``                       437      306.0 to 327.6   308.5
O      H with ``-load_ratio 0.45``                      434      312.6 to 333.0   312.7
=====  ===============================================  =======  ===============  =========

The first trials were run without the layout's constraints in the environment, so the tool timed them
at 909 ps. Those were discarded and run again; the table holds the runs at 833 ps.

Only H helps: the table gates are placed by their enable logic, 20 to 44 um from the middle of the 34
gates that each clocks, and moved there the tree comes 4.7 ps earlier with 22 fewer buffers. Every
option of the builder that we tried made it later. H's reading of 273.7 ps is about 5 ps above A's,
which points to about 265 ps on a final layout, at the edge of the 5 ps allowed. The hold ends left
after the tree (every mode's constraints, placement parasitics) were 3,885 in H and 5,329 in A, so
the tree with table gates needs no more hold repair than release 2.1's.

``flow/cts.tcl`` now moves every clock gate that clocks only clock gates to the middle of them, found
by its loads and not by its name. The next layout, pd-11, takes it.
