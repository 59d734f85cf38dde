# Base of the metal-only change: release 1.2's layout
#
# Run r21 built it from a fresh clone of commit a35e313 with an empty build folder, with
# make THREADS=8 signoff SIGNOFF_FLAGS=--record. BACKEND_THREADS kept its default of 8,
# so every layout stage ran on 8 threads.
#
# Tool versions of the run, from the first lines of its synthesis and layout logs (the tools
# are named in the tools notes, section "Versions"): synthesis 0.19.0 (source 058d8684d804),
# layout 0.25.0 (source a6fef608b6be). The GDS merge ran KLayout 0.30.8, whose log names no
# version, so this is the version installed when the record was written.
#
# Written by scripts/base_check.py --write. The GDS checksum is that of a copy without
# time stamps and with its cells in name order, written by the KLayout on the gds_writer line.
def_sha256 365563690fff97fe71880ac3277924ab8aeacb04bc2dee280e415db7d8fcb273
def_bytes 132891336
def_section HEADER 62b14a9ba88ab8476c0add4027060a0a4b9b455c6034800ef5cf2a40b19f0d92
def_section VIAS 45a62ddbf7abc129afe598e134a3fab492ac5415223e5fa0a5c58f7cb583ad05
def_section COMPONENTS d48a68f065d209650273d65e4962e0d282fa55017f7be39b506ba39c4dcbbf11
def_section PINS ab83839d83e7ec99a3cbbf447c932eb4e715151b9d2348aa16e4bb1eb2aeaf42
def_section BLOCKAGES c051c514100f24368415cc328b58015fd1945554ff8d9899602019e156982458
def_section SPECIALNETS 0e38899bb6ef9394c5b3ce9a9ad279f0ce8771bf0eb5c4ff97c09c9ad852d2d3
def_section NETS 0c4b685a3fdbad4517bf2cd2b5f2c92e9597584f1a134402093b6d62f414b62b
gds_sha256 0db4f3d1fb9f3f7d1dc23fbd8fc31b63a353aa2e80bb125f42d3ce7882f93276
gds_cells 696
gds_top toadflax_demod
gds_writer KLayout 0.30.12
