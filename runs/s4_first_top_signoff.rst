.. ============================================================================
.. s4_first_top_signoff.rst : first whole sign-off run of the top
.. ============================================================================

#############################
S4: first whole top sign-off
#############################

Run S4 judged the top of commit f0d4493 (layout T5, with the partition of
P10 that S3 signed off) with ``signoff run signoff/anshan_pcl.toml -j 5
--record``. A first start on c719b53 stopped in every check that reads the
final netlist, because the clock feed buffers had nets of their own names::

    ERROR: Cannot add cell `\clock_bank_u_east_g_bank_0_u_bank_u_ram' because
    a signal with the same name was already created

The nets were renamed (f0d4493) and the run started again. The results, as
far as the run had come when this record was written, are shown below.

=============  ========  ========================================================
Check          Result    Detail
=============  ========  ========================================================
lock, design   pass
bench          pass      15 items, the four partitions as RTL
coverage       pass
crossings      pass      5 items
size           pass      partitions not counted
placement      pass
grid           pass
macros         pass
routing        pass
lvs            pass
parasitics     pass
corners        pass
power          pass      4 items
clocks         pass      16 items
sdc            pass
constrained    pass
exceptions     pass
gatesim        pass      22 items
structure      fail      ahb_htrans[0] unread
equiv          fail      64 partition scan_in pins differ from synthesis
rtl            fail      the same 64 pins differ from the RTL
electrical     fail      four ports meet logic with no buffer
slack          fail      hold -2.1 ps at FF, key_valid to u_key_input.count[1]
ir             fail      5.98% on VDD and 7.40% on VSS against 2.25%
=============  ========  ========================================================

Diagnosis and what follows:

* ``ahb_htrans[0]`` is unread by design, since the slave starts a transfer
  on ``htrans[1]`` alone (interface, section 3). It now stands under
  ``[[allow]]`` in ``signoff/anshan_pcl.toml``.
* The partitions' ``scan_in`` pins are tied low in the RTL and joined to the
  chains at layout. The configuration lists only the top's scan ports under
  ``[[inserted]]``; whether the command takes instance pins there is still
  to be tried.
* Setup met at every corner here, where the flow's timer read -0.9 ps. Hold
  missed by 2.1 ps on one key input at FF, where the flow's hold stage read
  +1.2 ps with both corners loaded.
* The IR drop is the largest miss. The worst points are inside the
  partitions, which take about 0.95 W together (four times the 238.6 mW of
  S3) through the top's M7 straps and the partitions' M6 supply pins. The
  design review's estimate was 1.4% to 1.6% for the top; the grid over the
  partitions has to be designed for that current.

Every failure stands in ``signoff/pending``. Not judged when this record was
written: drc, mutants, levels and the goals; the run's folder holds them when
it ends.
