051: the top's RTL check and the lane-enable bits
=================================================

Run 030's ``rtl`` check found six registers of the top whose next state
differed from the RTL, while the equivalence checker proved the same netlist
equal to the RTL:

.. code-block:: text

   differs registers g_stage[0].u_stage.data_q[8]   (and stages 1 to 3)
   differs registers u_registers.lanes_q[1]
   differs registers u_registers.rdata_q[8]

All six carry the lane-enable bits, which at one lane were declared as an
unpacked array of single-bit elements (``logic [LANES-1:0] lanes_q [4]``).
Sign-off's RTL reader flattens such an array, once it is assigned as a
whole, into one vector with element 0 at the top bit, so its
``lanes_q[1]`` is channel 2's bit. Synthesis names the flops by element, so
the netlist's ``lanes_q[1]`` is channel 1's. A small module with the same
pattern shows the reader's order:

.. code-block:: text

   assign o = { a_q[0], a_q[1], a_q[2], a_q[3] };   // o[c] is element c

The check paired the two by name and then found that their next states, and
those of the registers they feed, differ. Arrays with wider elements keep a
second index in the netlist (``shift_q[1][0]``), so no name collides there.

The fix declares the bits as a packed vector (``logic [3:0][LANES-1:0]``),
which every reader numbers from bit 0 (``6c41ae4``). With the top rebuilt on
it, ``signoff run signoff/mda_top.toml --only rtl,...`` proves every
register, in 99 s instead of 758:

.. code-block:: text

   pass registers  3673 of 3673 registers' next states proved equal to the RTL

The register file's unit bench passes on the change.
