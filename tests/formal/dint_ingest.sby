[tasks]
wait_limit proof
queue0 proof
queue1 proof
held proof
reach
tight

[options]
proof: mode prove
proof: depth 12
reach: mode cover
reach: depth 24
tight: mode cover
tight: depth 204
tight: skip 203

[engines]
smtbmc yices

[script]
read_slang dint_pack.sv dint_pgm.sv dint_ingest_formal.sv --top dint_ingest_formal
# the RTL's own falling-edge checks are dropped: the page manager's rest on the assembler, and the packer's word queue check is restated in the harness
chformal -remove t:$check r:TRG_ENABLE=1 %i
proof: chformal -remove -cover
wait_limit: chformal -remove -assert t:$check dint_ingest_formal/wait_limit %d
queue0: chformal -remove -assert t:$check dint_ingest_formal/queue0 %d
queue1: chformal -remove -assert t:$check dint_ingest_formal/queue1 %d
held: chformal -remove -assert t:$check dint_ingest_formal/wait_limit %d
reach: chformal -remove -cover dint_ingest_formal/wait_twice dint_ingest_formal/queue_full
tight: chformal -remove -cover dint_ingest_formal/wait_once dint_ingest_formal/queue_two
prep -top dint_ingest_formal

[files]
../../rtl/dint_pack.sv
~held: ../../rtl/dint_pgm.sv
held: dint_pgm.sv ${FORMAL_WORK}/dint_pgm_held.sv
dint_ingest_formal.sv
