Table loop
~~~~~~~~~~

A chain reads the delta tables every second cycle, so the loop from one read to the next is two cycles long: the
lookup cycle (S3 for the first lookup), in which the macros answer, and the candidate cycle (S4), at whose end the
next read is sampled. The loop crosses from the macros in the east to the centre and back to eight macros, and the
macros' clock-to-output takes about a third of the lookup cycle at SS. We therefore split the work so that the
lookup cycle does only what must follow the read data, and DT3, the widest and farthest table, registers its answer
in its own band before anything crosses to the centre.

=========  ===================================================================================================
Cycle      Work
=========  ===================================================================================================
Lookup     Each table compares its ways with the key and registers one answer beside its macros: a hit, the
           delta of the lowest hitting way (DT1: the candidate of higher confidence, candidate 0 on a tie) and
           whether the candidate stays in the page. The page check is made for every way and DT1 candidate
           beside the way compare, from the offset of the lookup, which comes from registers.
Candidate  From registers only: the longest match across the tables, the candidate line, the decision to go on,
           the lookup enables, the next key, and the next rows, which are the history's part of the hash with
           the delta XORed into the low seven bits. The row and key mux between the chain and a first lookup is
           selected by a register, and the macro wrapper's row mux by the write and clear requests, so the read
           row passes both muxes last.
=========  ===================================================================================================

The page check needs only a carry. A candidate at offset o plus delta d stays in the page exactly when the carry
out of o + d[5:0] equals the sign d[6], and o + d[5:0] modulo 64 is its offset.

The longest match is a one-hot select. A table is selected when it hits, its source is switched on, and no longer
table hits with its source on. One AND-OR then takes the selected table's delta and page check. The offset table
answers only the first lookup of a new page, for which no delta table was read, so it never competes with them.
The source enables are registered at the end of the lookup cycle with the answers, so each select still uses the
enables of the cycle in which the tables answer.

The row and key select is high in every candidate cycle in which the degree allows one more read, whether or not
the chain goes on. No first lookup can fall into such a cycle. An event admitted at edge a with degree D reads the
tables at edges a + 1, a + 3, ..., a + 2D - 1, and the slot timer admits the next event at edge a + 2D at the
earliest, whose first read is at edge a + 2D + 1. The select has a copy for each table and one for the keys,
because each fans out to a whole row or key. A read never shares a cycle with a write or a clear, as the macro
wrapper's assertion states.

Every edge is as before: the first request still leaves in cycle 7, a chain still reads every 2 cycles, and every
table read, write and select falls in the same cycle as before. In the synthesized netlist at 1.052 ns, with
wire-load timing and typical-only macro views (estimates), the table answers have 206 ps of slack and the chained
lookup into the macros 281 ps, against 181 ps and 135 ps for release 1.2's loop. With the loop pushed to its
shortest mapping, the answers arrive about 625 ps after the clock edge and the next address reaches the macros at
about 330 ps, against 641 ps and 528 ps before.
