# The fast corner's model in place of the slow one's
# expect: over the tolerance

set model_lib [string map {_ss.lib _ff.lib} $model_lib]
