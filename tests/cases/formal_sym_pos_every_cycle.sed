# sym_pos loaded in every cycle but the last decision step
/^ *sym_pos <= position_bit;$/d
/^ *if (step\[UPDATE_HIGH\]) begin$/i\
                if (!step[UPDATE_HIGH]) begin\
                    sym_pos <= position_bit;\
                end
