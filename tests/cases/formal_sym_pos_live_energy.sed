# sym_pos loaded with the live energy bit in every cycle but the last
# decision step, in place of the held position
/^ *sym_pos <= position_bit;$/d
/^ *if (step\[UPDATE_HIGH\]) begin$/i\
                if (!step[UPDATE_HIGH]) begin\
                    sym_pos <= energy_high[6];\
                end
