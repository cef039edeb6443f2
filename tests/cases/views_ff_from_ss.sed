# views_ff_from_ss.sed : the SS view renamed as the FF view
s/^library (\(.*\)_SS) {$/library (\1_FF) {/
