# laypnr's repairs buffer nets against crosstalk from their neighbours even
# without set_signoff_aim: resets, SRAM inputs and wires over the SRAMs. No
# limit of the block asks for it, and on a large block it filled the die, so
# those cures stay off. The setting is kept in the database.
set_signoff_parts -noise_cures 0
