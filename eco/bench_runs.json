{
  "plusargs": ["+test=touch_threshold", "+test=register_limits"],
  "data": ["tests/cases/touch_threshold", "tests/cases/register_limits"]
}
