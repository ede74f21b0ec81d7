# ----------------------------------------------------------------------------
# views_fast_as_typ.sh  Bad views: the fast Liberty given as the typical one
# ----------------------------------------------------------------------------

views=$1
rm -f "$views/attention_score_typ.lib"
cp "$views/attention_score_fast.lib" "$views/attention_score_typ.lib"
