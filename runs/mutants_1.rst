First mutant run
================

``signoff run signoff/pcc_top.toml --only mutants -j 8``, in the CI run of
commit 3693f3d from a fresh clone, passed both bars in 553 s. Five of the drawn mutants survived, and each needs a
better test:

=====  =====================================  ==============================================================
No.    Place                                  Change
=====  =====================================  ==============================================================
7      ``pcc_sample_store``, line 46          bit 6 of the product in s(v) stuck at 1
19     ``pcc_ring_engine``, line 180          ``read_valid`` stuck at 1 in the bank read enable
27     ``pcc_registers``, line 149            ``write_status`` stuck at 1
101    ``pcc_slice_sequencer``, line 112      the engines' clock enable held on
110    ``pcc_cfg_writer``, line 31            ``s_axil_aresetn`` ignored in the clear of ``cfg_we``
=====  =====================================  ==============================================================

Numbers 19 and 101 change only power: an extra bank read or a clock edge that
no output uses. Number 7 adds 64 to 181 v, which can carry into bit 8 only
when bit 6 is already 1, so it is probably equivalent; no proof was run.
Number 110 lets a coefficient write go ahead while ``s_axil_aresetn`` alone is
asserted, which the specification allows ("may or may not be performed").
Number 27 is not explained yet and needs a directed STATUS write case.
